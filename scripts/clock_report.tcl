# ============================================================================
# clock_report.tcl
# Utilization, clock skew, insertion delay and clock slew
# ============================================================================
#
# Run as: DATABASE=build/flumendosa/5_cts.odb openroad -exit -no_init -threads 2 scripts/clock_report.tcl
# Optional: SDC (default constraints/func.sdc), SPEF_SS, SPEF_FF and SPEF_TT.

set failures 0

proc verdict {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "clock_report: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# ============================================================================
# Clock network
# ============================================================================

# A leaf of a built tree drives a small cluster of sinks, while an unbuilt
# clock net drives every register behind it, about a thousand on the port.
# The limit lies between the two.
set leaf_limit 64

# Pins of one clock's network as the timer sees it: sinks are register and
# macro clock pins, stages are the buffers, inverters and gates between.
proc clock_network {clock} {
  set block   [ord::get_db_block]
  set pending {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no port net"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
  }

  set pins        {}
  set sinks       {}
  set port_sinks  0
  set port_gates  0
  set widest      0
  set widest_net  ""
  set first       1
  set seen        {}
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name    [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    set on_net 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend pins $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        incr on_net
        continue
      }
      set inst [get_cells -of_objects $pin]
      set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      set carried 0
      foreach output $outputs {
        if {[sta::is_clock $output]} {
          lappend pins $output
          set carried 1
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend pending $next
          }
        }
      }
      set cell [get_lib_cells -of_objects $inst]
      if {$first && $carried && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        incr port_gates
      }
    }
    if {$first} {
      set port_sinks $on_net
      set first 0
    }
    if {$on_net > $widest} {
      set widest     $on_net
      set widest_net $name
    }
  }
  return [dict create pins $pins sinks $sinks port_sinks $port_sinks port_gates $port_gates \
    widest $widest widest_net $widest_net]
}

# Clock slew limits that the SDC sets, recorded as it is read. A limit on
# clocks binds their clock paths unless it names -data_path.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value   ""
  set objects {}
  foreach arg $args {
    if {[string match -* $arg]} {
      continue
    }
    if {$value eq "" && [string is double -strict $arg]} {
      set value $arg
    } else {
      lappend objects {*}$arg
    }
  }
  set clocks {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Clock"} {
      lappend clocks [get_name $object]
    }
  }
  if {"-data_path" ni $args && [llength $clocks] && [llength $clocks] == [llength $objects]} {
    lappend ::slew_limits [list $value $clocks]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Report text of one command
proc captured {script} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $script} error]} {
    sta::redirect_string_end
    error $error
  }
  return [sta::redirect_string_end]
}

# Report text split into one section a clock, each from its "Clock NAME" line
proc by_clock {text} {
  set sections {}
  set name     ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> found]} {
      set name $found
    }
    if {$name ne ""} {
      dict append sections $name "$line\n"
    }
  }
  return $sections
}

# ============================================================================
# Session
# ============================================================================

if {[catch {
  if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    error "no database: set DATABASE to an existing .odb"
  }
  set database $::env(DATABASE)
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  if {![file isfile $sdc]} {
    error "no constraints file $sdc"
  }
  if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) [file dirname $database]
  }
  if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
  }
  source flow/setup.tcl
  open_stage $database
  puts "database $database, constraints $sdc"

  # ==========================================================================
  # Utilization
  # ==========================================================================

  # As signoff counts it: cells, taps and macros over the core. Fill and
  # decap (LEF class CORE SPACER) are left out.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    switch -glob -- [$master getType] {
      BLOCK*      {dict set areas macros [expr {[dict get $areas macros] + $area}]}
      CORE_WELLTAP -
      ENDCAP*     {dict set areas taps [expr {[dict get $areas taps] + $area}]}
      CORE_SPACER {dict set areas spacers [expr {[dict get $areas spacers] + $area}]}
      default     {dict set areas cells [expr {[dict get $areas cells] + $area}]}
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  if {$core_area <= 0} {
    error "the database has no core area"
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  puts [format "utilization %.1f %% (cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2, %.1f um2 of fill and decap left out)" \
    [expr {100 * $used / $core_area}] [dict get $areas cells] [dict get $areas taps] \
    [dict get $areas macros] $core_area [dict get $areas spacers]]
  puts [format "FIGURE utilization_pct %.2f" [expr {100 * $used / $core_area}]]

  # ==========================================================================
  # Tree
  # ==========================================================================

  read_sdc $sdc
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks $clock
    }
  }
  if {![llength $clocks]} {
    error "$sdc defines no clock"
  }

  # Skew and insertion delay on an unbuilt clock would be figures of an
  # ideal or unbuffered net, so the report stops there.
  set built 1
  foreach clock $clocks {
    set network [clock_network $clock]
    set name    [get_name $clock]
    set ok [expr {[dict get $network port_sinks] == 0 && [dict get $network port_gates] == 0
                  && [dict get $network widest] <= $leaf_limit && [llength [dict get $network sinks]]}]
    verdict $ok "tree:$name" [format "%d sinks, %d on the port net, %d gates on the port net, widest net %d sinks (%s), limit %d" \
      [llength [dict get $network sinks]] [dict get $network port_sinks] [dict get $network port_gates] \
      [dict get $network widest] [dict get $network widest_net] $leaf_limit]
    if {!$ok} {
      set built 0
    }
  }
  if {!$built} {
    puts "FAIL clock_report: no built clock tree in $database, so no skew or insertion delay is reported"
    incr failures
    finish
  }

  # Port budgets follow the built tree, and every clock is propagated
  set ::clock_tree_built 1
  set slew_limits {}
  read_sdc $sdc

  set scenes {SS FF TT}
  set spef_read {}
  foreach scene $scenes {
    if {[info exists ::env(SPEF_$scene)]} {
      read_spef -corner $scene $::env(SPEF_$scene)
      lappend spef_read $scene
    }
  }
  if {[llength $spef_read] == 0} {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  } elseif {[llength $spef_read] != [llength $scenes]} {
    error "SPEF given for [join $spef_read {, }] only; give SPEF_SS, SPEF_FF and SPEF_TT or none"
  } else {
    puts "parasitics: SPEF at [join $spef_read {, }]"
  }

  foreach clock $clocks {
    if {![$clock is_propagated]} {
      error "clock [get_name $clock] is not propagated after the SDC was read on the built tree"
    }
  }

  # ==========================================================================
  # Skew and insertion delay
  # ==========================================================================

  # report_clock_latency gives each clock's extreme register arrivals and
  # their spread, report_clock_skew the worst skew between related
  # registers. Its -clocks option fails in this release, so every clock is
  # reported and the text is split by clock.
  foreach scene {SS FF} {
    set latency [captured {report_clock_latency -scenes $scene -digits 2}]
    set check   [expr {$scene eq "SS" ? "-setup" : "-hold"}]
    set related [captured {report_clock_skew $check -scenes $scene -digits 2}]
    set latency [by_clock $latency]
    set related [by_clock $related]
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $latency $name]
          || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*\n\s*(-?[0-9.]+) skew} [dict get $latency $name] -> low high spread]} {
        error "report_clock_latency at $scene has no latency and skew lines for $name"
      }
      if {![dict exists $related $name]
          || ![regexp {\n\s*(-?[0-9.]+) (setup|hold) skew} [dict get $related $name] -> skew]} {
        error "report_clock_skew at $scene has no skew line for $name"
      }
      puts [format "clock %-8s %s  insertion %8.2f to %8.2f ps  spread %8.2f ps  %s skew %8.2f ps" \
        $name $scene $low $high $spread [string range $check 1 end] $skew]
      puts [format "FIGURE clock_insertion_%s_%s_ps %.2f" $name $scene $high]
      puts [format "FIGURE clock_skew_%s_%s_ps %.2f" $name $scene $spread]
    }
  }

  # ==========================================================================
  # Clock slew
  # ==========================================================================

  foreach clock $clocks {
    set name  [get_name $clock]
    set limit ""
    foreach entry $slew_limits {
      lassign $entry value names
      if {$name in $names} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    set pins [dict get [clock_network $clock] pins]
    foreach scene $scenes {
      set worst     -1.0
      set worst_pin ""
      set over      0
      foreach pin $pins {
        set pin_over 0
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
            if {![string is double -strict $text]} {
              error "slew at [get_full_name $pin] reads '$text'"
            }
            if {$text > $worst} {
              set worst     $text
              set worst_pin [get_full_name $pin]
            }
            if {$limit ne "" && $text > $limit} {
              set pin_over 1
            }
          }
        }
        incr over $pin_over
      }
      if {$worst < 0} {
        error "no slew read on the network of $name"
      }
      set detail [format "%d pins, worst %.1f ps at %s" [llength $pins] $worst $worst_pin]
      if {$limit eq ""} {
        puts "INFO slew:$name:$scene: $detail, the SDC sets no clock max transition"
      } else {
        verdict [expr {$over == 0}] "slew:$name:$scene" "$detail, limit $limit ps, $over pins over"
      }
      puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $name $scene $worst]
    }
  }
} error]} {
  puts stderr $::errorInfo
  puts "FAIL clock_report: $error"
  incr failures
}

finish
