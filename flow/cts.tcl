# ============================================================================
# cts.tcl
# Clock trees, macro clock pins and post-tree repair
# ============================================================================

source flow/setup.tcl
open_stage $build/4_place.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire model is 51 ohm/um; the tree is routed on M5 and
# above, so it is estimated as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and are
# hung on the register tree beside them afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# ============================================================================
# Clock trees
# ============================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Leaf nets of clk that reach the port through buffers only, so no clock
# gate stands between a macro and its clock
proc ungated_leaf {net} {
  set start $net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list [ungated_leaf $net] $inst]
  }
}

foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best     ""
  set distance 0
  dict for {name entry} $leaves {
    lassign $entry ungated flop
    if {!$ungated} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set here [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$best eq "" || $here < $distance} {
      set best     $name
      set distance $here
    }
  }
  if {$best eq ""} {
    error "cts: no ungated clk leaf for [[$iterm getInst] getName]"
  }
  $iterm connect [$block findNet $best]
}

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# HB delay cells serve hold repair only
unset_dont_use {HB*_ASAP7_75t_L}
set hold_margin 10

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift paths are hold checked with scan_en high. Setup there is met at the
# shift clock, so only hold is repaired.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

write_db $build/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {fanout capacitance slew} \
  > $build/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {fanout capacitance slew} \
  > $build/cts_hold.txt
report_clock_skew > $build/cts_skew.txt
