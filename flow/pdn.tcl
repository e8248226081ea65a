# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 pins
# ============================================================================

source flow/setup.tcl
open_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, needed by the grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Stripe offsets place the first stripe's centre, and each pair starts with
# VSS. M8 straps lie over M6 straps of their own net, on every second M6
# pair: VDD over the first pair's VDD, VSS over the second pair's VSS. M7
# straps sit on unreserved tracks only and are cut back below to landings
# under M8.
set m6_pair     [expr {$strap_m6_width + $strap_m6_spacing}]
set m8_width    1.6
set m8_pitch    [expr {2 * $strap_m6_pitch}]
set m8_offset   [expr {$strap_m6_offset + $m6_pair}]
set m8_spacing  [expr {$strap_m6_pitch - $m6_pair - $m8_width}]
set m9_width    1.6
set m9_pitch    10.8
set m9_spacing  [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset   2.0
set m7_width    0.032
set m7_pitch    5.376
set m7_spacing  0.032

# VSS and VDD straps take the two free tracks between reserved ones
set m7_layer    [$tech findLayer M7]
set core_lx     [[$block getCoreArea] xMin]
set dbu         [$tech getDbUnitsPerMicron]
set index       0
foreach x [[$block findTrackGrid $m7_layer] getGridX] {
  if {($index - $m7_reserved_phase) % 3 == 1 && $x - $dbu * $m7_width / 2 >= $core_lx} {
    set m7_offset [expr {($x - $core_lx) / double($dbu)}]
    break
  }
  incr index
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# Each macro gets M5 straps of its own, joined to its M4 supply pins
define_pdn_grid -name macros -macro -cells $macros -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.0 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# pdngen drops an M7 strap that stands at minimum spacing to an obstruction,
# and every free track does, so the reserved-track obstructions are lifted
# while the grid is drawn and put back after it.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7_layer} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach box $reserved {
  odb::dbObstruction_create $block $m7_layer {*}$box
}

# ============================================================================
# M7 landings
# ============================================================================

# M7 keeps only the stubs under an M8 strap of the same net, and the vias on
# them. The rest of each M7 strap, and its vias to M6, are removed. pdngen
# fills the whole M8 width with V7 cuts, which leaves the end cuts 4 nm of M7
# where the deck asks for 11 nm on two opposite sides (V7.M7.EN.1), so each
# stub overhangs its M8 strap at both ends.
set m7_overhang [expr {round(0.024 * $dbu)}]
set m6_layer [$tech findLayer M6]
set m8_layer [$tech findLayer M8]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bands {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8_layer} {
        lappend bands [list [$box yMin] [$box yMax]]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getBottomLayer] ne $m6_layer} {
          continue
        }
        set keep 0
        foreach band $bands {
          if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
            set keep 1
          }
        }
        if {!$keep} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $m7_layer} {
        continue
      }
      foreach band $bands {
        set low  [expr {max([$box yMin], [lindex $band 0] - $m7_overhang)}]
        set high [expr {min([$box yMax], [lindex $band 1] + $m7_overhang)}]
        if {$low < $high} {
          odb::dbSBox_create $swire $m7_layer [$box xMin] $low [$box xMax] $high STRIPE
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
