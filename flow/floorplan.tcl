# ============================================================================
# floorplan.tcl
# Outline, macro columns, pins, taps and reserved M7 tracks
# ============================================================================

source flow/setup.tcl
open_stage $build/1_synth.v

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set utilization  [expr {$::env(UTIL) / 100.0}]
set growth       [expr {$::env(REPAIR_GROWTH) / 100.0}]
set aspect       1.6
set margin       2.16
set row_height   0.27
set site_width   0.054
set tap_distance 25

# Area that signoff counts: cells after the scan swap and placement repair,
# taps, and macros
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# Two end caps and a tap every tap distance in each row
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
} else {
  set core_width [expr {sqrt(($placed_area + $macro_area) / $utilization / $aspect)}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {$aspect * $core_width / $row_height}]
    set taps [expr {$rows * (2 + $core_width / $tap_distance)}]
    set core_width [expr {sqrt(($placed_area + $macro_area + $taps * $tap_area) / $utilization / $aspect)}]
  }
}
# The height is a whole number of M6 strap pitches, so that pdngen never
# meets a strap pair cut by the core's top edge; it then moves that pair and
# leaves slivers too thin for vias. The width follows from the aspect ratio.
set core_height [expr {round($aspect * $core_width / $strap_m6_pitch) * $strap_m6_pitch}]
set core_width  [expr {round($core_height / $aspect / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set handle [open $build/floorplan.txt w]
puts $handle [format "%-22s %10.1f um2" "synthesized cells" $cell_area]
puts $handle [format "%-22s %10.1f um2" "scan swap" $scan_area]
puts $handle [format "%-22s %10.1f %%" "repair growth" [expr {100 * $growth}]]
puts $handle [format "%-22s %10.1f um2" "macros" $macro_area]
puts $handle [format "%-22s %10.3f um" "core width" $core_width]
puts $handle [format "%-22s %10.3f um" "core height" $core_height]
puts $handle [format "%-22s %10.1f %%" "expected utilization" \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# ============================================================================
# Macro columns
# ============================================================================

# Segment banks form a column pair on the west edge, staging banks a pair on
# the east edge, four banks a column from the top. Banks 2r and 2r+1 share
# row r, the even bank in the outer column. Every signal pin lies on the west
# edge in R0, so the column whose channel lies to its east is mirrored.
set halo       2.0
set channel    16.0
set macro_step 2.16

set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

set macro_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set west_outer  [snap_up [expr {$core_lx + $halo}] $site_width $core_lx]
set west_inner  [snap_up [expr {$west_outer + $macro_width + $channel}] $site_width $core_lx]
set east_outer  [snap_down [expr {$core_ux - $halo - $macro_width}] $site_width $core_lx]
set east_inner  [snap_down [expr {$east_outer - $channel - $macro_width}] $site_width $core_lx]

set columns [dict create \
  fakeregfile_64x64  [list [list $west_outer MY] [list $west_inner R0]] \
  fakeregfile_128x64 [list [list $east_outer R0] [list $east_inner MY]]]

dict for {master_name pair} $columns {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend banks [$inst getName]
    }
  }
  if {[llength $banks] != 8} {
    error "floorplan: expected 8 instances of $master_name, found [llength $banks]"
  }

  # Rows from the top. The step is a multiple of both the row height and the
  # M4 pitch, so that every macro pin lands on an M4 track.
  set height [expr {[[[ord::get_db] findMaster $master_name] getHeight] / double($dbu)}]
  set rows   {}
  set limit  [expr {$core_uy - $halo}]
  for {set row 0} {$row < 4} {incr row} {
    set y [snap_down [expr {$limit - $height}] $macro_step 0]
    lappend rows $y
    set limit [expr {$y - $halo}]
  }

  set bank 0
  foreach name [lsort -dictionary $banks] {
    lassign [lindex $pair [expr {$bank % 2}]] x orientation
    set y [lindex $rows [expr {$bank / 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
    incr bank
  }
}

# ============================================================================
# Pins
# ============================================================================

# One table gives every pin its edge, group, order and layer. Pins sit on
# tracks clear of the M5 and M6 straps, spread evenly over their group's span.
# The north edge holds its groups as one run in table order.
set pin_length     0.5
set corner_keepout 3.0

set handle [open flow/pins.csv r]
gets $handle
set table {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] pin direction edge group order layer
  if {$edge eq "north"} {
    set group all
  }
  dict lappend table [list $edge $group] [list $order $pin $layer]
}
close $handle

set listed {}
dict for {key rows} $table {
  foreach row $rows {
    dict set listed [lindex $row 1] 1
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    error "floorplan: port [$bterm getName] is missing from flow/pins.csv"
  }
  dict unset listed [$bterm getName]
}
if {[dict size $listed]} {
  error "floorplan: flow/pins.csv lists pins the design lacks: [dict keys $listed]"
}

# Each strap pair as one band across the edge. The offset places the first
# strap's centre, counted from the core's lower or left edge.
proc strap_bands {origin extent offset pitch width spacing} {
  set bands {}
  for {set centre [expr {$origin + $offset}]} {$centre < $origin + $extent} {set centre [expr {$centre + $pitch}]} {
    lappend bands [list [expr {$centre - $width / 2}] [expr {$centre + 1.5 * $width + $spacing}]]
  }
  return $bands
}

# Track positions in [low, high], in um, clear of every band
proc free_tracks {layer_name low high bands} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set clear [expr {([$layer getWidth] / 2.0 + [$layer getSpacing]) / $::dbu}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set free {}
  foreach position $positions {
    set track [expr {$position / double($::dbu)}]
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    foreach band $bands {
      if {$track + $clear > [lindex $band 0] && $track - $clear < [lindex $band 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

set core_box   [$block getCoreArea]
set side_bands [strap_bands [expr {[$core_box yMin] / double($dbu)}] $core_height $strap_m6_offset $strap_m6_pitch $strap_m6_width $strap_m6_spacing]
set top_bands  [strap_bands [expr {[$core_box xMin] / double($dbu)}] $core_width $strap_m5_offset $strap_m5_pitch $strap_m5_width $strap_m5_spacing]

# Side groups span fractions of the core height from the north end. The
# north edge takes the stretch between the column pairs.
set spans [dict create \
  {west ing}  {0.00 0.50} \
  {west egr}  {0.50 1.00} \
  {east stg}  {0.00 0.50} \
  {east res}  {0.50 1.00}]
set north_low  [expr {$west_inner + $macro_width + $halo + $corner_keepout}]
set north_high [expr {$east_inner - $halo - $corner_keepout}]

dict for {key rows} $table {
  lassign $key edge group
  set rows  [lsort -integer -index 0 $rows]
  set layer [lindex $rows 0 2]
  if {$edge eq "north"} {
    set tracks [free_tracks $layer $north_low $north_high $top_bands]
  } else {
    lassign [dict get $spans $key] from to
    set high   [expr {$core_uy - $from * $core_height - $corner_keepout}]
    set low    [expr {$core_uy - $to * $core_height + $corner_keepout}]
    set tracks [lreverse [free_tracks $layer $low $high $side_bands]]
  }
  set count [llength $rows]
  if {[llength $tracks] < $count} {
    error "floorplan: $count pins of $key need [llength $tracks] free tracks or more"
  }

  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set step  [expr {$count > 1 ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set index 0
  foreach row $rows {
    set track [lindex $tracks [expr {round($index * $step)}]]
    switch $edge {
      west  {set location [list [expr {$pin_length / 2}] $track]; set size [list $pin_length $width]}
      east  {set location [list [expr {$die_width - $pin_length / 2}] $track]; set size [list $pin_length $width]}
      north {set location [list $track [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length]}
    }
    place_pin -pin_name [lindex $row 1] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ============================================================================
# Reserved M7 tracks
# ============================================================================

# Each reserved track is covered by an obstruction as wide as a wire, over
# the whole height
set m7   [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set top  [to_dbu $die_height]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == $m7_reserved_phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] 0 [expr {$x + $half}] $top
  }
  incr index
}

write_db $build/2_floorplan.odb
