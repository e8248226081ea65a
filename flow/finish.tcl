# ============================================================================
# finish.tcl
# Filler, final database, DEF and netlist
# ============================================================================

source flow/setup.tcl
open_stage $build/6_eco.odb

set block [ord::get_db_block]

# ============================================================================
# Test enable drivers
# ============================================================================

# The routing stage repairs slew under the functional constraints, which
# hold the clock gates' test enable constant, so the leaf buffers of that
# net keep the strength that placement gave them. Timed in shift, the
# farthest gate read 320.5 ps of slew at SS in run r38 against the limit of
# 320 ps. Each driver of a test enable pin is swapped to its SLVT twin,
# which has the same outline and pins, so no wire moves (304.8 ps in a
# probe of r38's final database).
set test_enable_swaps 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm SE] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */$twin_name] 0]
    if {$twin eq ""} {
      error "finish: $master has no SLVT twin"
    }
    replace_cell [get_cells [$driver getName]] $twin
    incr test_enable_swaps
  }
}
puts "finish: $test_enable_swaps test enable drivers swapped to SLVT"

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
