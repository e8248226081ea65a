# ============================================================================
# finish.tcl
# Filler, final database, DEF and netlist
# ============================================================================

source flow/setup.tcl
open_stage $build/6_route.odb

# Decap cells are left out: placed after routing they can break spacing to
# the wires beside them.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $build/7_finish.odb
write_def     $build/final.def
write_verilog $build/final.v
