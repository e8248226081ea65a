# ============================================================================
# check_placed.tcl
# Constraint, macro and supply gate on a placed database
# ============================================================================

# Usage: MODE=func openroad -exit -no_init scripts/check_placed.tcl, with
# BUILD and THREADS set as make sets them.
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.

source flow/setup.tcl

set database $build/4_place.odb
if {![file exists $database]} {
  puts "FAIL check_placed: $database is missing"
  exit 1
}
open_stage $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set fails 0

proc miss {text} {
  global fails
  puts "FAIL $text"
  incr fails
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# OpenSTA only warns when a query matches nothing, so the make target that
# runs this script fails on any such warning in its log.
set mode $::env(MODE)
set sdc  constraints/$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {[catch {read_sdc $sdc} message]} {
  miss "sdc:$mode: $message"
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# without a master. The two asynchronous resets have no input delay and end
# on the first stage of a reset synchronizer (reg_rst_n on reg_ack too):
# set_max_delay bounds them, and check_setup still lists them, so exactly
# those items are allowed.
set allowed {rst_n reg_rst_n u_*reset*.sync_n?0?$_DFF_P_/D}
set log $build/check_setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -no_clock -loops -generated_clocks -multiple_clock > $log
set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle
set listed 0
foreach line $lines {
  if {![regexp {^  (\S+)$} $line -> item]} {
    continue
  }
  set known 0
  foreach pattern $allowed {
    if {[string match $pattern $item]} {
      set known 1
    }
  }
  if {!$known} {
    incr listed
    if {$listed <= 20} {
      miss "constrained:$mode: $item"
    }
  }
}
if {$listed > 20} {
  miss "constrained:$mode: $listed items in all, listed in $log"
}
if {$listed == 0} {
  puts "PASS constrained:$mode"
}

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set boxes  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro:$name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro:$name: outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      miss "macro:$name: overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 16} {
  miss "macro: expected 16 macros, found [llength $boxes]"
} else {
  puts "PASS macros: 16 inside the core, none overlapping"
}

# ============================================================================
# Supplies
# ============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    miss "supply:$net_name: no special net"
    continue
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]} {
        if {[$iterm getNet] eq "NULL"} {
          incr unconnected
        }
      }
    }
  }
  if {$unconnected} {
    miss "supply:$net_name: $unconnected supply pins on no net"
  } elseif {[catch {check_power_grid -net $net_name} message]} {
    miss "supply:$net_name: $message"
  } else {
    puts "PASS supply:$net_name"
  }
}

if {$fails} {
  puts "check_placed: $fails misses"
  exit 1
}
puts "check_placed: PASS"
