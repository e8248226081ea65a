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

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# Resistance in ohm/um and capacitance in fF/um of the estimates before
# extraction. The values are a least-squares fit of run r11's global-route
# wire lengths, net by net, to the OpenRCX extraction of its routed database
# with the kit's rcx_patterns.rules, the one that sign-off uses. Nets are
# weighted by the inverse square root of their length and clock nets are
# left out. The platform's setRC.tcl read 7% more capacitance and 17% more
# resistance over all nets, and 40% more on short ones, so the estimates
# showed hold about 5 ps better than the extraction. M2 comes out below the
# rules' own value because the global router draws the pin stubs on M2
# longer than the detailed router does.
set layer_rc {
  M2  24.96  0.1333
  M3  33.55  0.1727
  M4  22.14  0.1804
  M5  21.83  0.1870
  M6  11.20  0.1516
  M7  17.41  0.1856
}
set signal_wire_rc {26.25 0.1619}

# The platform's M1 (cell pins only) and cut resistance in ohms, which
# extraction takes too
set m1_rc {70.42 1e-10}
set cut_ohms {
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6   8.2
  V7   8.2
  V8   6.3
  V9   6.3
}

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

  # Liberty's resistance unit is the kilohm
  set_layer_rc -layer M1 -resistance [expr {[lindex $::m1_rc 0] / 1e3}] -capacitance [lindex $::m1_rc 1]
  foreach {layer ohms capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$ohms / 1e3}] -capacitance $capacitance
  }
  dict for {cut ohms} $::cut_ohms {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1e3}]
  }
  set_wire_rc -signal -resistance [expr {[lindex $::signal_wire_rc 0] / 1e3}] -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -layer M5

  set_dont_use $::dont_use_cells
}

# Markers in a DRC report of the detailed router; the router writes the
# report even when it is empty
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no DRC report $report from the detailed router"
  }
  set count 0
  set handle [open $report r]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
