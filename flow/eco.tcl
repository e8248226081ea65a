# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source flow/setup.tcl
open_stage $build/6_route.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Parasitics
# ============================================================================

# The repair starts from the extraction of the routed database, one file a
# corner. A net that the repair changes loses its extracted parasitics, so
# it takes the placement estimate with the wire values of setup.tcl. Without
# an estimate source such nets would be timed with no wire at all.
foreach corner {SS FF TT} {
  set spef $build/spef/$corner.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing; run make extract first"
  }
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

proc summary {step} {
  set handle [open $::build/eco_summary.txt a]
  puts $handle [format "%-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]]
  close $handle
}
file delete $build/eco_summary.txt
summary "start"

# ============================================================================
# Locks
# ============================================================================

# Unchanged cells are locked until the new cells are legalized, so that
# only those move
set widths {}
set locked {}
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

remove_fillers

# ============================================================================
# Setup repair
# ============================================================================

# repair_timing cannot run on the routed database. On run r15, with the
# incremental router started, also after a new global route, it stopped at a
# net whose routes it could not map to its pins (RSZ-0074), and without the
# router it crashed in the router's callback on its first resize. Setup is
# closed ahead of detailed routing with the margins of route.tcl, and what
# extraction still finds short is mended here by swapping the LVT cells of
# each failing path for their SLVT twins. A twin has the same pins and
# outline, so no wire moves.
set setup_rounds 4

proc setup_swaps {} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0
  }
  set swapped 0
  foreach line [split $text \n] {
    if {![regexp {\s[v^] (\S+)/\S+ \((\S+)_ASAP7_75t_L\)\s*$} $line -> name cell]} {
      continue
    }
    set inst [get_cells -quiet $name]
    set twin [lindex [get_lib_cells -quiet */${cell}_ASAP7_75t_SL] 0]
    if {[llength $inst] != 1 || $twin eq ""} {
      continue
    }
    replace_cell $inst $twin
    incr swapped
  }
  return $swapped
}

for {set round 1} {$round <= $setup_rounds} {incr round} {
  set swapped [setup_swaps]
  puts [format "eco: setup round %d, %d cells swapped to SLVT" $round $swapped]
  if {$swapped == 0} {
    break
  }
}
summary "setup"

unset_dont_use {HB*_ASAP7_75t_L}

# ============================================================================
# Hold repair
# ============================================================================

# repair_timing -hold is not used on extracted parasitics. On run r11 it
# took back a buffer on a scan path and left that net with no wire at all,
# so the path read 10 ps faster than before, and it stopped with RSZ-0064.
# Instead each endpoint under the margin gets a delay cell right at its pin,
# so that the driver's net keeps its routed length and the new net is a stub.
set hold_margin   5
set hold_cell     HB1xp67_ASAP7_75t_L
set hold_rounds   4
set setup_reserve 60

# Endpoints under the margin at the fast corner, from the timer's own report
proc hold_ends {} {
  sta::with_output_to_variable text {
    report_checks -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::hold_margin -format end
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
      lappend ends $pin $slack
    }
  }
  return $ends
}

# One delay cell in front of each endpoint under the margin, round by round.
# An endpoint whose setup slack would not survive the cell is left alone.
proc add_hold_cells {mode} {
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    set added 0
    set skipped 0
    foreach {name slack} [hold_ends] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slack_max] < $::setup_reserve} {
        incr skipped
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set micron [$::block getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      insert_buffer -load_pins $pin -buffer_cell $::hold_cell \
        -buffer_name eco_hold -net_name eco_hold_net -location [list $x $y]
      incr added
    }
    puts [format "eco: %s round %d, %d delay cells, %d endpoints short of setup" $mode $round $added $skipped]
    if {$added == 0} {
      break
    }
  }
}

add_hold_cells func

# Shift paths, as in routing
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
add_hold_cells shift
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
summary "repaired"

# ============================================================================
# Legalization
# ============================================================================

# Cells added, or resized to another outline
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $widths $name] || [[$inst getMaster] getWidth] != [dict get $widths $name]} {
    lappend touched $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
# The router follows the nets that change from here on, so every net on a
# touched cell is joined again to mark it for rerouting
global_route -start_incremental
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

detailed_placement
check_placement -verbose

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
summary "placed"

# The old wires of every net on a touched cell end at pins that are gone or
# have moved, so they are taken out and routed again
set rerouted 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $touched] cells touched, $rerouted nets to reroute"

global_route -end_incremental

# ============================================================================
# Detailed route of the touched nets
# ============================================================================

# The router can stop with DRT-1231 on a pin that it finds no access to, on
# a net that was not touched. That net's wires are taken out as well and the
# route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 0} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
    error "eco: detailed route failed: $message"
  }
  foreach {match name} $pins {
    # The router prints the database's own name, escapes included
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 on $name, which has no net in the block"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_connect

write_db $build/6_eco.odb
