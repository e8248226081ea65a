# ============================================================================
# finish.tcl
# Filler, final database, DEF and netlist
# ============================================================================

source flow/setup.tcl
open_stage $build/6_eco.odb

# Decap cells are left out: placed after routing they can break spacing to
# the wires beside them. Each gap takes a filler of its neighbours' flavour,
# so every flavour in use has its own pair.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $build/7_finish.odb
write_def     $build/final.def
write_verilog $build/final.v
