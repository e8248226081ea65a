# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source flow/setup.tcl
open_stage $build/6_route.odb

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The repair starts from the extraction of the routed database, one file a
# corner. A net that the repair changes loses its extracted parasitics, so
# it takes the placement estimate with the wire values of setup.tcl. Without
# an estimate source such nets would be timed with no wire at all.
proc read_extraction {} {
  foreach corner {SS FF TT} {
    set spef $::build/spef/$corner.spef
    if {![file exists $spef]} {
      error "eco: $spef is missing; run make extract first"
    }
    read_spef -corner $corner $spef
  }
}

# The constraints are read with the extraction in place, as sign-off reads
# them: the port budgets count from the register whose clock arrives
# nearest the mean, and that register is chosen when the constraints are
# read. On run r29 they were read first, with no parasitics, so the ports
# of the clk domain counted from a register other than sign-off's, and two
# port inputs that this stage held at +7.3 ps of hold at FF read -3.0 ps at
# sign-off. The extraction is read again after the constraints, since a
# port load set after the parasitics is timed wrongly until they are read
# again.
read_extraction
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_extraction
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
# Clock pin slew
# ============================================================================

# The tree builder can hang a register that lies far from its cluster on a
# leaf. On run r29 u_ingress_aligner.read_word[229] sat 62 um from the BUFx8
# of its leaf, whose other sinks lie within 17 um of it, and its clock pin
# read 60.7 ps of slew at TT against the limit of 60 ps (the next clock pin
# of the block 35.6 ps). Each register clock pin whose slew exceeds the
# target gets a clock buffer of its own at the pin, which drives it over a
# stub. The timer's slew_max is the largest of the corners, here SS's (about
# 8% over TT on this tree). The new cells are timed from here on and
# legalized with the delay cells below.
set clock_slew_target 45
set clock_buffer_cell BUFx4_ASAP7_75t_L

# Register clock pins over the target, with their slew
proc slow_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_target} {
      lappend found $pin $slew
    }
  }
  return $found
}

set clock_buffers 0
foreach {pin slew} [slow_clock_pins] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -load_pins $pin -buffer_cell $clock_buffer_cell \
    -buffer_name eco_clock -net_name eco_clock_net -location [list $x $y]
  puts [format "eco: clock buffer at %s, %.1f ps before, %.1f ps after" \
    [get_full_name $pin] $slew [get_property $pin slew_max]]
  incr clock_buffers
}
# A pin still over the target fails the stage
set left [slow_clock_pins]
if {[llength $left] > 0} {
  error [format "eco: clock pin %s reads %.1f ps of slew after its buffer" \
    [get_full_name [lindex $left 0]] [lindex $left 1]]
}
set handle [open $build/eco_summary.txt a]
puts $handle [format "%-10s %d clock buffers" "clock" $clock_buffers]
close $handle

# ============================================================================
# Port buffers
# ============================================================================

# Placement buffers the input ports under the functional constraints, and
# buffer_ports leaves a port whose net the case analysis holds constant on
# its own driver: test_mode, which reaches the clock gates' test enable
# through one OR gate. The shift mode times test_mode, so each input port
# whose net meets a cell other than a buffer gets a buffer at its pin, as
# the other ports have. Delay cells count as buffers.
set port_buffer_cell [lindex $buffer_cell 0]

# Input ports whose net meets logic, with the load pins
proc unbuffered_ports {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match {BUF*} [$master getName]] &&
          ![string match {HB*} [$master getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      lappend found $bterm $loads
    }
  }
  return $found
}

set port_buffers 0
foreach {bterm loads} [unbuffered_ports] {
  set box [$bterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -load_pins $loads -buffer_cell $port_buffer_cell \
    -buffer_name eco_port -net_name eco_port_net -location [list $x $y]
  puts "eco: port buffer on [$bterm getName], [llength $loads] loads"
  incr port_buffers
}
# A port still meeting logic fails the stage
set left [unbuffered_ports]
if {[llength $left] > 0} {
  error "eco: port [[lindex $left 0] getName] still meets logic after its buffer"
}
set handle [open $build/eco_summary.txt a]
puts $handle [format "%-10s %d port buffers" "ports" $port_buffers]
close $handle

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
# outline, so no wire moves. The swaps go on until every path at SS has the
# target slack, since the ECO's detailed route moves other wires as well
# and the slack with them (up to 7 ps on a routed block of the kit).
set setup_rounds 4
set setup_target 10

# Swaps the LVT cells of the paths under the target slack, or of the worst
# path to one pin (a pin object); delay cells of this stage keep their own Vt
proc setup_swaps {{to ""}} {
  if {$to eq ""} {
    sta::with_output_to_variable text {
      report_checks -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::setup_target
    }
  } else {
    sta::with_output_to_variable text {
      report_checks -path_delay max -scenes SS -to $to
    }
  }
  set swapped 0
  foreach line [split $text \n] {
    if {![regexp {\s[v^] (\S+)/\S+ \((\S+)_ASAP7_75t_L\)\s*$} $line -> name cell]} {
      continue
    }
    if {[string match eco_hold* $name] || [string match eco_clock* $name]} {
      continue
    }
    set inst [get_cells -quiet $name]
    set twin [lindex [get_lib_cells -quiet */${cell}_ASAP7_75t_SL] 0]
    if {[llength $inst] != 1 || $twin eq ""} {
      continue
    }
    # A cell on several of the reported paths is swapped and counted once
    if {[get_property $inst ref_name] eq [get_name $twin]} {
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
# The cell costs about 25 ps at SS (HB1xp67, 20 to 26 ps in the kit's table
# at small slew and load, plus the pin it adds to the driver's net). An
# endpoint with less setup slack than the reserve first has the LVT cells of
# its worst setup path swapped to SLVT; one that is still short is left
# alone, and one whose setup slack falls under the target once the cell is
# in has the cell taken out again.
set hold_margin   5
set hold_cell     HB1xp67_ASAP7_75t_L
set hold_rounds   4
set setup_reserve 35

# Endpoints under the margin at any corner, from the timer's own report,
# each once with its least slack. Hold is signed at SS and TT as well as at
# FF, and a chain path between two clock gates' branches can be shortest
# against its skew at SS: on run r36 the route moved
# stg_rd_data[230]/SI from +2.3 ps at SS to -0.7 ps.
proc hold_ends {} {
  set ends [dict create]
  foreach ::hold_scene {SS TT FF} {
    sta::with_output_to_variable text {
      report_checks -path_delay min -scenes $::hold_scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::hold_margin -format end
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
          dict set ends $pin $slack
        }
      }
    }
  }
  return $ends
}

# Setup slack at a pin, in the constraints' unit (ps)
proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

# Takes the delay cell in front of a load pin out again: the load goes back
# to the cell's input net, which keeps its routed wire
proc remove_hold_cell {pin} {
  set load [sta::sta_to_db_pin $pin]
  set stub [$load getNet]
  set cell ""
  foreach iterm [$stub getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  if {$cell eq "" || ![string match eco_hold* [$cell getName]]} {
    error "eco: no delay cell of this stage drives [get_full_name $pin]"
  }
  set input [[$cell findITerm A] getNet]
  $load disconnect
  $load connect $input
  foreach iterm [$cell getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $stub
}

# One delay cell in front of each endpoint under the margin, round by round
proc add_hold_cells {mode} {
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    set added 0
    set skipped 0
    set swapped 0
    set removed 0
    foreach {name slack} [hold_ends] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[dict exists $::hold_refused $name]} {
        incr skipped
        continue
      }
      for {set try 0} {$try < 3 && [setup_slack $pin] < $::setup_reserve} {incr try} {
        set count [setup_swaps $pin]
        incr swapped $count
        if {$count == 0} {
          break
        }
      }
      if {[setup_slack $pin] < $::setup_reserve} {
        dict set ::hold_refused $name 1
        incr skipped
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set micron [$::block getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      insert_buffer -load_pins $pin -buffer_cell $::hold_cell \
        -buffer_name eco_hold -net_name eco_hold_net -location [list $x $y]
      if {[setup_slack $pin] < $::setup_target} {
        remove_hold_cell $pin
        dict set ::hold_refused $name 1
        incr removed
        continue
      }
      incr added
    }
    puts [format "eco: %s round %d, %d delay cells, %d taken out again, %d endpoints short of setup, %d cells swapped to SLVT" \
      $mode $round $added $removed $skipped $swapped]
    if {$added == 0} {
      break
    }
  }
}

set hold_refused [dict create]
add_hold_cells func

# Shift paths, with scan_en free as in routing
unset_case_analysis [get_ports scan_en]
add_hold_cells shift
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

global_route -end_incremental
puts "eco: [llength $touched] cells touched"

# Signal nets with two pins or more, and the subset of them with no wire
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# The grid line at or below a coordinate, by index
proc line_at {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# The incremental global router gives no route to a net whose pins all lie
# in one routing cell (0.57 um), and the detailed router routes no net
# without one, with no violation reported. On run r23 that left 192 of the
# 360 delay cells' output nets open, each delay cell being legalized beside
# the flop that it feeds. Each net without a global route gets one here as
# the global router gives it to every other net: planar guides on M1 to M3
# over the routing cells around its pins, one cell wider on every side.
set gcells [$block getGCellGrid]
set xs [$gcells getGridX]
set ys [$gcells getGridY]
set die [$block getDieArea]
set guided 0
foreach net [signal_nets] {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    error "eco: port net [$net getName] has no global route"
  }
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set i0 [expr {max(0, [line_at $xs $x0] - 1)}]
  set j0 [expr {max(0, [line_at $ys $y0] - 1)}]
  set i1 [expr {[line_at $xs $x1] + 2}]
  set j1 [expr {[line_at $ys $y1] + 2}]
  set gx0 [lindex $xs $i0]
  set gy0 [lindex $ys $j0]
  set gx1 [expr {$i1 < [llength $xs] ? [lindex $xs $i1] : [$die xMax]}]
  set gy1 [expr {$j1 < [llength $ys] ? [lindex $ys $j1] : [$die yMax]}]
  foreach name {M1 M2 M3} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
  }
  incr guided
}
puts "eco: $guided nets within one routing cell given a global route"

# ============================================================================
# Detailed route
# ============================================================================

# The nets on a touched cell now end at pins that are new or have moved.
# The router cannot take them alone among the kept wires, since the access
# points of pins beside those wires are then worked out with the wires in
# the way: on run r19 it stopped with DRT-1231 (no access point) on the scan
# enable pin of an untouched flop in each of three tries, and on run r21
# once more on the first of those pins, with pin access worked out again for
# the whole block. The routed database had an access point on every pin.
# So every signal wire is taken out, pin access is worked out again as in
# the routing stage, and the whole block is routed again along the kept
# global routes; the touched nets got new ones above.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted wires taken out, the whole block is routed again"

pin_access
detailed_route \
  -output_drc $build/eco_drc.rpt \
  -save_guide_updates \
  -verbose    1

# A net left without wire fails the stage: the router reports none
set open {}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "eco: [llength $open] nets have no wire after the route, among them [lindex $open 0]"
}

set violations [drc_markers $build/eco_drc.rpt]
set handle [open $build/eco_summary.txt a]
puts $handle [format "%-10s %d drc markers" "routed" $violations]
close $handle

global_connect

write_db $build/6_eco.odb
