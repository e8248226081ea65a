# ============================================================================
# compare_views.tcl
# Liberty model against the routed block, one corner
# ============================================================================
#
# Run as: DATABASE=build/flumendosa/final.odb CORNER=SS SPEF=build/flumendosa/spef/final_SS.spef \
#   SDC=build/flumendosa/views/flumendosa_model.sdc LIBERTY=views/flumendosa_SS.lib \
#   openroad -exit -no_init -threads 2 scripts/compare_views.tcl

# Largest difference allowed between a model figure and the block's, in ps.
# The Flumendosa-PDX Integration Notes, section 9.2, derive it.
set tolerance 1.0

set failures 0

proc verdict {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# ============================================================================
# Liberty model
# ============================================================================

# Arcs of the model as {pin type related_pin edge} -> values. Checks hold one
# value in ps, clocked and combinational outputs {index values} over the load
# in fF. Each pin's capacitance goes to pin_capacitance.
proc read_model {path} {
  set ::pin_capacitance {}
  set handle [open $path r]
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  set index {}
  set units {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(time_unit|capacitive_load_unit)\s*[:(]\s*"?([^";)]+)} $line -> key value]} {
      dict set units $key [string map {{ } {}} $value]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $pin ne ""
              && ![dict exists $::pin_capacitance $pin]} {
      dict set ::pin_capacitance $pin $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> group]} {
      set edge [expr {[string match rise* $group] || $group eq "cell_rise" ? "rise" : "fall"}]
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {{ } {}} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      if {$pin eq "" || $type eq "" || $edge eq ""} {
        continue
      }
      set numbers [split [string map {{ } {}} $numbers] ,]
      if {$type in {setup_rising hold_rising}} {
        dict set arcs [list $pin $type $related $edge] [lindex $numbers 0]
      } elseif {$type in {rising_edge combinational}} {
        dict set arcs [list $pin $type $related $edge] [list $index $numbers]
      }
      # Only the delay table of a group counts, not its transition table
      set edge ""
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set edge ""
    }
  }
  close $handle
  if {[dict get $units time_unit] ne "1ps" || [dict get $units capacitive_load_unit] ne "1,fF"} {
    error "$path is in [dict get $units time_unit] and [dict get $units capacitive_load_unit], ps and fF expected"
  }
  return $arcs
}

# Linear interpolation over the load, as STA evaluates a one-axis table
proc table_value {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $load > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ============================================================================
# Session
# ============================================================================

if {[catch {
  foreach name {DATABASE CORNER SPEF SDC LIBERTY} {
    if {![info exists ::env($name)]} {
      error "set $name"
    }
  }
  foreach name {DATABASE SPEF SDC LIBERTY} {
    if {![file isfile $::env($name)]} {
      error "$name: $::env($name) does not exist"
    }
  }
  set corner $::env(CORNER)
  if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) [file dirname $::env(DATABASE)]
  }
  if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
  }

  set model [read_model $::env(LIBERTY)]
  if {![dict size $model]} {
    error "$::env(LIBERTY) holds no setup, hold or clocked output arc"
  }

  # The constraints' output load, at which the outputs are reported too
  set handle [open $::env(SDC) r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} $text -> load]} {
    error "$::env(SDC) sets no load on all outputs"
  }

  # One corner, as the model was written
  source flow/setup.tcl
  define_corners $corner
  foreach lib [concat [cell_libs LVT $corner] [cell_libs SLVT $corner] [icg_lib $corner] $::macro_libs] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)

  # Read before the clocks are propagated, the port budgets count from the
  # clock edge and can be replaced below. The outputs are unloaded, as the
  # model writer leaves them. A load set after the parasitics drops the
  # port's net to a lumped capacitance, so they are read again after each.
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_load 0 [all_outputs]
  read_spef $::env(SPEF)

  # The model is written without derates and counts from the clock edge,
  # so the block is timed the same way
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  puts "timing $::env(DATABASE) at $corner with $::env(SPEF), $::env(SDC)"
  puts "model $::env(LIBERTY), [dict size $model] arcs, output load $load fF"

  set clock_of {}
  set port_of  {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
      dict set port_of [get_name $clock] [get_full_name $source]
    }
  }

  # ==========================================================================
  # Inputs
  # ==========================================================================

  # Each input counts from the edge of every clock that the model relates
  # it to, as the model writer's default arrival does
  set inputs {}
  dict for {key value} $model {
    lassign $key pin type related edge
    if {$type in {setup_rising hold_rising}} {
      if {![dict exists $clock_of $related]} {
        error "model arc $pin $type is related to $related, which is no clock port"
      }
      dict set inputs $pin [dict get $clock_of $related] 1
    }
  }
  foreach port [all_inputs -no_clocks] {
    set pin [get_full_name $port]
    if {![dict exists $inputs $pin]} {
      foreach clock [dict keys $port_of] {
        dict set inputs $pin $clock 1
      }
    }
  }
  dict for {pin clocks} $inputs {
    set option {}
    foreach clock [dict keys $clocks] {
      set_input_delay 0 -clock $clock {*}$option [get_ports $pin]
      set option -add_delay
    }
  }

  # Figures as the model defines them: setup is the data delay less the
  # capture clock's latency plus the register's setup time, hold the latency
  # less the data delay plus the hold time, each the worst over endpoints
  # An input of one clock needs only its worst path. The reset inputs reach
  # both clocks' synchronizers within one path group, so every endpoint of
  # theirs is read.
  set block {}
  dict for {pin clocks} $inputs {
    set port [get_ports $pin]
    set count [expr {[dict size $clocks] > 1 ? 10000 : 1}]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                          -group_path_count $count -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} {
          continue
        }
        # A path to an output is a combinational arc, compared below
        if {[get_property [get_property $path_end endpoint] is_port]} {
          continue
        }
        set related [dict get $port_of [get_name [$path_end target_clk]]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin  [sta::time_sta_ui [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set key [list $pin setup_rising $related $edge]
          set figure [expr {$arrival - $latency + $margin}]
        } else {
          set key [list $pin hold_rising $related $edge]
          set figure [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $block $key] || $figure > [dict get $block $key]} {
          dict set block $key $figure
        }
      }
    }
  }

  # ==========================================================================
  # Outputs
  # ==========================================================================

  # The model holds the latest clock-to-output delay with the port's own
  # load, and extends it over the load by the driving cell's table. It is
  # compared there. At the load of the constraints the latest and the
  # earliest delay are reported against it, since the chip reads its setup
  # and its hold from that one figure.
  set outputs {}
  foreach {suffix port_load sides} [list "" 0 {max} _load $load {max min}] {
    if {$port_load != 0} {
      set_load $port_load [all_outputs]
      read_spef $::env(SPEF)
    }
    foreach port [all_outputs] {
      set pin [get_full_name $port]
      dict set outputs $pin 1
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay min_max \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end min_max] ni $sides} {
            continue
          }
          # A path from an input port is a combinational arc of the model,
          # compared unloaded only
          set start [get_property $path_end startpoint]
          if {[get_property $start is_port]} {
            if {$port_load == 0 && [$path_end min_max] eq "max"} {
              dict set block [list $pin combinational [get_full_name $start] $edge] \
                [sta::time_sta_ui [$path_end data_arrival_time]]
            }
            continue
          }
          set related [dict get $port_of [get_name [get_property $path_end startpoint_clock]]]
          set side [expr {[$path_end min_max] eq "max" ? "latest" : "earliest"}]
          dict set block [list $pin $side$suffix $related $edge] [sta::time_sta_ui [$path_end data_arrival_time]]
        }
      }
    }
  }

  # ==========================================================================
  # Comparison
  # ==========================================================================

  # Only the first four are held to the tolerance
  set kinds {
    setup_rising   "input setup"
    hold_rising    "input hold"
    latest         "output delay"
    combinational  "combinational delay"
    latest_load    "output delay, latest at load"
    earliest_load  "output delay, earliest at load"
  }
  set worst   {}
  set counts  {}
  set outside {}
  dict for {key figure} $block {
    lassign $key pin kind related edge
    if {$kind in {latest latest_load earliest_load}} {
      set model_key [list $pin rising_edge $related $edge]
    } else {
      set model_key $key
    }
    if {![dict exists $model $model_key]} {
      lappend outside "$pin [dict get $kinds $kind] $edge from $related: in the block, not in the model"
      continue
    }
    set value [dict get $model $model_key]
    if {$kind in {latest combinational}} {
      set value [table_value $value [dict get $::pin_capacitance $pin]]
    } elseif {$kind in {latest_load earliest_load}} {
      set value [table_value $value [expr {$load + [dict get $::pin_capacitance $pin]}]]
    }
    set difference [expr {$figure - $value}]
    dict incr counts $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $pin $edge $figure $value]
    }
    if {$kind in {setup_rising hold_rising latest combinational} && abs($difference) > $tolerance} {
      lappend outside [format "%s %s %s from %s: model %.1f ps, block %.1f ps, difference %+.1f ps" \
        $pin [dict get $kinds $kind] $edge $related $value $figure $difference]
    }
  }

  # Every model arc must have been timed on the block
  dict for {model_key value} $model {
    lassign $model_key pin type related edge
    if {$type eq "rising_edge"} {
      set found [dict exists $block [list $pin latest $related $edge]]
    } elseif {$type eq "combinational"} {
      set found [dict exists $block [list $pin combinational $related $edge]]
    } else {
      set found [dict exists $block $model_key]
    }
    if {!$found} {
      lappend outside "$pin $type $edge from $related: in the model, no such path in the block"
    }
  }

  puts [format "%-32s %6s  %12s  %s" "block less model" "arcs" "largest (ps)" "at"]
  dict for {kind label} $kinds {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] difference pin edge figure value
      puts [format "%-32s %6d  %+12.2f  %s %s, model %.2f, block %.2f" \
        $label [dict get $counts $kind] $difference $pin $edge $value $figure]
      puts [format "FIGURE views_%s_%s_ps %.2f" $corner [string map {" " _ , ""} $label] $difference]
    } else {
      puts [format "%-32s %6d" $label 0]
    }
  }
  foreach line [lrange $outside 0 19] {
    puts "  $line"
  }
  if {[llength $outside] > 20} {
    puts "  and [expr {[llength $outside] - 20}] more"
  }
  verdict [expr {![llength $outside]}] "compare_views:$corner" \
    "[dict size $inputs] inputs and [dict size $outputs] outputs, [llength $outside] setup, hold or output figures beyond $tolerance ps or unmatched"
} error]} {
  puts stderr $::errorInfo
  puts "FAIL compare_views: $error"
  incr failures
}

puts "compare_views: $failures failed"
exit [expr {$failures ? 1 : 0}]
