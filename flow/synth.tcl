# ============================================================================
# synth.tcl
# Flat synthesis to LVT cells with scan-ready flops
# ============================================================================

yosys -import
source flow/setup.tcl

set lanes        $::env(LANES)
set files        $::env(DESIGN_FILES)
set clock_period 1000
set ss_libs      [cell_libs LVT SS]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib [concat $ss_libs [icg_lib SS] $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# The macro models serve simulation; synthesis keeps the Liberty cells.
set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $design -G LANES=$lanes {*}$blackboxes {*}$files
hierarchy -check -top $design

# The RTL puts keep on the signals of its duplicate registers, where
# opt_merge never looks, so the flops that drive them get it as well.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# Arrays become flops before port widening can pack several words into one
# wide word, so each flop keeps the name of its own element.
memory -nowiden

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $design -run :fine
synth -top $design -run fine:check -noabc

# ABC proves a few never-reset flops constant (ring entry bits), and a plain
# opt would then delete them although the RTL holds their power-up value
# until the first write, so the passes after it run with -keepdc.
abc
opt -fast -keepdc
opt -purge -keepdc

# Registers take the name of the signal they hold
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# Only DFFHQN is left to dfflibmap, the flavour whose scan twin is SDFH
dfflibmap -liberty [lindex [cell_libs LVT SS] end] {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

# The kit's adder map gives slower adders here, so ABC maps them with the rest
set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args {}
foreach lib [concat $ss_libs [icg_lib SS] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$stat_args

set cells [llength [tee -q -s result.string select -list t:*]]
set handle [open $build/synth_cells.txt w]
puts $handle "cells $cells"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
