# ============================================================================
# eco_open.tcl
# Nets that the ECO stage's route left without wire are routed
# ============================================================================

source flow/setup.tcl
open_stage $build/6_eco.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Signal nets with two pins or more and no wire
proc open_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set open [open_nets]
set handle [open $build/eco_open.txt w]
puts $handle [format "%-24s %d" "nets without wire" [llength $open]]

# The incremental global route of the ECO stage gives no global route to a
# net whose pins all lie in one routing cell, and the detailed router routes
# no net without one. On run r23 that left 192 of the 360 delay cells' output
# nets unrouted: each delay cell sits beside the flop that it feeds. Such a
# net gets a global route here as the global router gives it to every other
# net: planar guides on M1 to M3 over the routing cells around its pins, one
# cell wider on every side.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]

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

set guided 0
foreach net $open {
  if {[llength [$net getGuides]] > 0} {
    continue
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
  if {$x0 eq "" || [llength [$net getBTerms]] > 0} {
    error "eco_open: [$net getName] has a port or no cell pin; not a local net"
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
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
  }
  incr guided
}
puts $handle [format "%-24s %d" "given global routes" $guided]

# The access points stored by the ECO stage's pin access, worked out with no
# wire in the block, stand; the router takes these nets among the kept wires
if {[llength $open] > 0} {
  detailed_route \
    -output_drc $build/eco_open_drc.rpt \
    -save_guide_updates \
    -verbose    1
}

set left [open_nets]
puts $handle [format "%-24s %d" "left without wire" [llength $left]]
set violations 0
if {[file exists $build/eco_open_drc.rpt]} {
  set report [open $build/eco_open_drc.rpt r]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts $handle [format "%-24s %d" "drc markers" $violations]
close $handle

if {[llength $left] > 0} {
  error "eco_open: [llength $left] nets still have no wire, among them [[lindex $left 0] getName]"
}

write_db $build/6_eco_open.odb
