# ============================================================================
# setup.tcl
# Kit views, corners and parasitics for every stage
# ============================================================================

set platform     $::env(FLOW_HOME)/platforms/asap7
set design       flumendosa
set build        $::env(BUILD)
set threads      $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macros       {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs   {}
set macro_libs   {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# Liberty of one flavour at one corner
proc cell_libs {vt corner} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  return $libs
}

# The clock gate wrapper instantiates the RVT ICG, so the RVT
# sequential view is loaded for that cell alone.
proc icg_lib {corner} {
  return [glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped
# to SDFH in placement. RVT cells other than the instantiated ICG stay out.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFL*
  DFFASRHQN*
  DHL* DLL*
  ICG*
  *_ASAP7_75t_R
}
set synth_dont_use [concat $dont_use_cells {SDF* *_ASAP7_75t_SL}]

set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set buffer_cell  {BUFx2_ASAP7_75t_L A Y}
set tap_cell     TAPCELL_ASAP7_75t_L
set site         asap7sc7p5t

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 holds the cells' own pins and rails, so signal routing starts on M2.
# M8 and M9 carry power only.
set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7

# The chip's cross-tile buses own every third M7 track, counted from the
# first track at the die's west edge: tracks 0, 3, 6 and so on.
set m7_reserved_phase 0

# ----------------------------------------------------------------------------
# Power grid pitches
# ----------------------------------------------------------------------------

# Shared with pin placement, which keeps every pin off the M5 and M6 straps.
set strap_m5_width   0.120
set strap_m5_spacing 0.072
set strap_m5_pitch   5.400
set strap_m5_offset  0.300
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.400
set strap_m6_offset  0.513

# Yosys takes the lists above and nothing below
if {[info commands read_db] eq ""} {
  return
}

# ----------------------------------------------------------------------------
# Session start
# ----------------------------------------------------------------------------

set_thread_count $threads

# Each corner reads the same macro view, and the kit's Liberty has output
# timing groups that OpenSTA skips, both harmless.
suppress_message STA 1140
suppress_message STA 1212

# Every stage opens its input this way: Liberty per corner, then the
# synthesized netlist or the previous stage's database, then the wire model.
proc open_stage {input} {
  # The macros have a typical view only; the SDC derates it by 10%
  define_corners SS FF TT
  foreach corner {SS FF TT} {
    set libs [concat [cell_libs LVT $corner] [cell_libs SLVT $corner] [icg_lib $corner] $::macro_libs]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
      read_lef $lef
    }
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
  }

  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}
