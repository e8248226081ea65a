# ============================================================================
# place.tcl
# Scan swap, placement, chains, repair and placed reports
# ============================================================================

source flow/setup.tcl
open_stage $build/3_pdn.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Scan swap
# ============================================================================

# SDFH has two more pins than DFFHQN, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name on the same nets, with SE on the
# scan_en port. The clock gates keep SE on test_enable.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  {}

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_replaced
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  lappend scan_flops $twin
}
global_connect

set handle [open $build/scan_swap.txt w]
puts $handle "swapped [llength $scan_flops]"
close $handle

# ============================================================================
# Global placement
# ============================================================================

set place_density 0.50

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 22 hold the clk flops and chain 23 the reg_clk flops. Each
# domain is ordered along a serpentine of horizontal bands and cut into equal
# chains. No chain ends on a synchronizer's first stage.
set band_height 5.4
set core_chains 23
set dbu         [[$db getTech] getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# A first synchronizer stage takes its data, through buffers and inverters
# only, from a port or from a flop of the other clock
proc first_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $domains [$driver getName]]} {
      return [expr {[dict get $domains [$driver getName]] ne $domain}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$driver getITerms]] > 4} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set domains {}
foreach inst $scan_flops {
  dict set domains [$inst getName] [clock_source [$inst findITerm CLK]]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach {domain first count} [list clk 0 $core_chains reg_clk $core_chains 1] {
  set members {}
  dict for {name source} $domains {
    if {$source eq $domain} {
      lappend members [$block findInst $name]
    }
  }
  if {![llength $members]} {
    error "place: no flops on $domain"
  }
  set ordered [serpentine $members [expr {round($band_height * $dbu)}]]
  set size    [expr {double([llength $ordered]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set part [lrange $ordered [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set last [expr {[llength $part] - 1}]
    while {$last > 0 && [first_stage [lindex $part $last] $domain $domains]} {
      set part [linsert [lreplace $part $last $last] 0 [lindex $part $last]]
    }
    dict set chains [expr {$first + $chain}] $part
  }
}

# Buffers and ties whose output drives nothing, and the cells before them
proc remove_unloaded {inst} {
  if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]] && $driver ne ""} {
      remove_unloaded $driver
    }
  }
}

set handle [open $build/scan_chains.txt w]
dict for {chain part} $chains {
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach inst $part {
    [$inst findITerm SI] connect $net
    set data_out [$inst findITerm QN]
    if {[$data_out getNet] eq "NULL"} {
      $data_out connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$data_out getNet]
  }

  # The output port takes a buffer of its own from the last flop, and the
  # tie that held it low goes
  set port_net [$output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffer_cell 0]] "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
  $buffer setLocation {*}[[lindex $part end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $handle [format "%2d %5d %s %s" $chain [llength $part] [[lindex $part 0] getName] [[lindex $part end] getName]]
}
close $handle
global_connect

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en reaches every scan flop and the clock gates' enable logic. Its
# sinks are cut into quarters by count down to leaves of at most leaf_size,
# so every sink sits at the same depth. A leaf of 64 SE pins and its wire
# load a BUFx12f with about 80 fF, near 100 ps of slew at SS.
set leaf_size   64
set leaf_buffer BUFx12f_ASAP7_75t_L
set node_buffer BUFx16f_ASAP7_75t_L

# Two halves by count, cut across the wider side
proc halves {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# A buffer on a net of its own driving the loads, at their centroid unless
# placed by the caller. Buffer and net take different names, because a
# SPEF reader takes a node NAME:N of a net as pin N of an instance NAME.
set tree_nodes [dict create scan_enable 0 fanout 0]

proc tree_buffer {master loads prefix {x ""} {y ""}} {
  global block db tree_nodes
  set number [dict get $tree_nodes $prefix]
  dict incr tree_nodes $prefix
  set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tree_$number]
  set net    [odb::dbNet_create $block ${prefix}_net_$number]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load load_x load_y iterm
    incr sum_x $load_x
    incr sum_y $load_y
    $iterm disconnect
    $iterm connect $net
  }
  if {$x eq ""} {
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
  }
  set cell [$buffer getMaster]
  $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [list $x $y [$buffer findITerm A]]
}

proc scan_enable_tree {sinks levels} {
  if {$levels == 0} {
    return [tree_buffer $::leaf_buffer $sinks scan_enable]
  }
  set children {}
  foreach half [halves $sinks] {
    foreach quarter [halves $half] {
      lappend children [scan_enable_tree $quarter [expr {$levels - 1}]]
    }
  }
  return [tree_buffer $::node_buffer $children scan_enable]
}

set scan_port   [$block findBTerm scan_en]
set scan_source [$scan_port getNet]

set scan_sinks {}
foreach iterm [$scan_source getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend scan_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
set levels 0
while {[llength $scan_sinks] > $leaf_size * 4 ** $levels} {
  incr levels
}
set center [scan_enable_tree $scan_sinks $levels]

# The root sits just inside the core by the pin and drives the central node
set pin    [$scan_port getBBox]
set core   [$block getCoreArea]
set root_x [expr {max([$core xMin] + $dbu, min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - $dbu))}]
set root_y [expr {max([$core yMin] + $dbu, min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - $dbu))}]
set root   [tree_buffer $node_buffer [list $center] scan_enable $root_x $root_y]
[lindex $root 2] connect $scan_source

# The tree's nets are marked dont_touch, so no later repair rebuffers or
# chains them. The buffers are left unmarked because global_connect skips
# a dont_touch instance and would leave it unpowered.
for {set node 0} {$node < [dict get $tree_nodes scan_enable]} {incr node} {
  [$block findNet scan_enable_net_$node] setDoNotTouch 1
}

set handle [open $build/scan_enable_tree.txt w]
puts $handle [format "%-10s %6d" sinks [llength $scan_sinks]]
puts $handle [format "%-10s %6d" leaves [expr {4 ** $levels}]]
puts $handle [format "%-10s %6d" buffers [dict get $tree_nodes scan_enable]]
puts $handle [format "%-10s %6d" depth [expr {$levels + 2}]]
close $handle

# ============================================================================
# Fanout trees
# ============================================================================

# Timing-driven placement replaces the synthesized buffers of a wide net by
# repeaters in series, each with 50 to 80 loads spread over the block. On
# run r15 such a chain took 430 ps from a select register to its last load,
# and its long wires extracted 80 ps slower than their estimate. Every net
# that reaches at least tree_sinks loads through buffers is rebuilt as a
# tree of clusters cut by count, as for scan_en, with a leaf buffer for each
# cluster of at most tree_leaf loads and nodes of at most tree_branch.
set tree_sinks  64
set tree_leaf   24
set tree_branch 6
set tree_leaf_buffer BUFx6f_ASAP7_75t_L
set tree_node_buffer BUFx12f_ASAP7_75t_L

proc repeater {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && ![llength [$net getBTerms]]}]
}

# Loads behind a net through repeaters, or an empty list where a clock pin
# is among them
proc tree_loads {net repeaters_name} {
  upvar $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend repeaters $inst
      set below [tree_loads [[$inst findITerm Y] getNet] repeaters]
      if {$below eq "clock"} {
        return clock
      }
      lappend loads {*}$below
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return clock
    } else {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  return $loads
}

# Clusters of at most size items, by halving
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set result {}
  foreach half [halves $items] {
    lappend result {*}[clusters $half $size]
  }
  return $result
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [repeater $driver] || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  set repeaters {}
  set loads [tree_loads $net repeaters]
  if {$loads ne "clock" && [llength $loads] >= $tree_sinks} {
    lappend wide_nets [list $net $loads $repeaters]
  }
}

set removed 0
set handle [open $build/fanout_trees.txt w]
foreach wide $wide_nets {
  lassign $wide net loads repeaters
  set items {}
  foreach cluster [clusters $loads $tree_leaf] {
    lappend items [tree_buffer $tree_leaf_buffer $cluster fanout]
  }
  while {[llength $items] > $tree_branch} {
    set nodes {}
    foreach cluster [clusters $items $tree_branch] {
      lappend nodes [tree_buffer $tree_node_buffer $cluster fanout]
    }
    set items $nodes
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts $handle [format "%-48s %5d loads %3d repeaters removed" [$net getName] [llength $loads] [llength $repeaters]]
}
puts $handle [format "%d nets, %d repeaters removed, %d tree buffers" [llength $wide_nets] $removed [dict get $tree_nodes fanout]]
close $handle

# ============================================================================
# Repair and legalization
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
repair_tie_fanout -separation 5 -max_fanout 16 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 -max_fanout 16 [lindex $tie_high 0]/[lindex $tie_high 1]

# test_mode is held constant by the functional case analysis, and so would
# be left to its port's driver. The case analysis is lifted while the nets
# are repaired. The scan enable tree is dont_touch and stays as built.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair at SS on the placed wires. The slow corner is the one the
# specification signs; hold waits for the clock tree.
repair_timing -setup -setup_margin 0 -max_utilization 60
detailed_placement
check_placement -verbose

# Port, tie and repair buffers are new since the last connection
global_connect

write_db $build/4_place.odb

# ============================================================================
# Reports at SS
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {fanout capacitance slew} \
  > $build/place_setup.txt

set slow    [sta::find_scene SS]
set handle [open $build/place_summary.txt w]
puts $handle [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $handle [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP" && ![$inst isEndCap]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $handle [format "%-24s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "%-24s %10d" "cells" $cells]
puts $handle [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $handle
report_design_area

# ============================================================================
# Congestion and picture
# ============================================================================

global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt -verbose

# The picture leaves out the power grid, which would hide the cells. Its
# shapes are dropped from this session only, after the database is written.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -web -width 1000 $build/4_place.png
