# ============================================================================
# layout_picture.tcl
# Picture of a finished layout for the README
# ============================================================================
#
# Run as: DATABASE=FILE IMAGE=FILE openroad -exit -no_init scripts/layout_picture.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The M8 and M9 straps would cover the whole block, so the supply shapes are
# dropped from this session before the picture is taken.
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

save_image -web -width 600 $::env(IMAGE)
