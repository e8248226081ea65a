# ============================================================================
# read_path.tcl
# Staging read pipeline per bank, cycles and setup slack
# ============================================================================
#
# Run as: DATABASE=build/flumendosa/6_route.odb openroad -exit -no_init -threads 2 scripts/read_path.tcl
# Optional: SPEF_SS (parasitics of the slow corner), SDC (default constraints/func.sdc).

set failures    0
set cycle_limit 7
set depth_limit 12
set bank_count  8
set scene       SS

# Scan pins carry the chain from register to register, never the read data
set scan_pins   {SI SE}

proc verdict {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

# Register data pins of a set of register instances
proc data_pins {registers} {
  set pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni $::scan_pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst setup path of one stage as {slack arrival required start end from to}
proc worst_stage {from to} {
  set worst {}
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max -scenes $::scene \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $from $to]
    }
  }
  if {![llength $worst]} {
    error "no constrained path from [lindex [names $from] 0] to [lindex [names $to] 0]"
  }
  return $worst
}

# Centre of odb pins or ports, in um
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

proc port_centre {names} {
  set points {}
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name in the database"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [centre $points]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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
  read_sdc $sdc

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # A clock port that drives only buffers and inverters has a built tree.
  # Then the SDC is read again so that clocks are propagated and the port
  # budgets count from the registers' mean arrival.
  set built 1
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no port net"
      }
      foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
          set built 0
        }
      }
    }
  }
  if {$built} {
    set ::clock_tree_built 1
    read_sdc $sdc
    puts "clocks: propagated, the database has a built tree"
  } else {
    puts "clocks: ideal, the database has no clock tree"
  }
  if {[info exists ::env(SPEF_$scene)]} {
    read_spef -corner $scene $::env(SPEF_$scene)
    puts "parasitics: $::env(SPEF_$scene)"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }
  puts "timing at $scene with $sdc"

  # ==========================================================================
  # Banks
  # ==========================================================================

  set banks {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {^u_staging_banks\..*gen_bank\[(\d+)\]} $name -> bank]} {
      dict set banks $bank [list $inst [get_cells $name]]
    }
  }
  if {[dict size $banks] != $bank_count} {
    error "[dict size $banks] staging bank macros (u_staging_banks.*gen_bank\[b\]*), $bank_count expected"
  }
  set address_ports [get_ports -quiet stg_rd_addr*]
  if {![llength $address_ports]} {
    error "no stg_rd_addr ports"
  }
  set address_centre [port_centre [names $address_ports]]

  set results {}
  set drivers {}
  foreach bank [lsort -integer [dict keys $banks]] {
    lassign [dict get $banks $bank] inst macro
    set label "bank$bank"

    # ------------------------------------------------------------------------
    # Address side, traced back from the macro's read address pins
    # ------------------------------------------------------------------------

    # The register file names its read address pins raddr_in
    set address_pins [get_pins -of_objects $macro -filter "direction == input && name =~ raddr*"]
    if {![llength $address_pins]} {
      error "$label macro has no read address pins"
    }
    set targets  $address_pins
    set before   {}
    set seen     {}
    set reached  0
    for {set depth 0} {$depth < $depth_limit} {incr depth} {
      set registers {}
      foreach start [get_fanin -to $targets -flat -startpoints_only -trace_arcs enabled] {
        if {[get_property $start is_port]} {
          if {![string match stg_rd_addr* [get_full_name $start]]} {
            error "$label read address reaches port [get_full_name $start]"
          }
          set reached 1
          continue
        }
        set register [get_cells -of_objects $start]
        set key [get_full_name $register]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend registers $register
        }
      }
      if {![llength $registers]} {
        break
      }
      set before  [linsert $before 0 $registers]
      set targets [data_pins $registers]
    }
    if {!$reached || $depth == $depth_limit} {
      error "$label read address does not trace back to stg_rd_addr within $depth_limit registers"
    }

    # ------------------------------------------------------------------------
    # Data side, traced forward from the macro's outputs
    # ------------------------------------------------------------------------

    set sources    [get_pins -of_objects $macro -filter "direction == output"]
    set after      {}
    set data_ports {}
    set seen       {}
    set last_depth -1
    for {set depth 0} {$depth < $depth_limit} {incr depth} {
      set registers {}
      foreach end [get_fanout -from $sources -flat -endpoints_only -trace_arcs enabled] {
        set name [get_full_name $end]
        if {[get_property $end is_port]} {
          if {[string match stg_rd_data* $name]} {
            lappend data_ports $name
            set last_depth $depth
          } elseif {![string match scan_out* $name]} {
            # A chain may end on a read data register, so scan_out is passed over
            error "$label read data reaches port $name"
          }
          continue
        }
        if {[get_property $end lib_pin_name] in $scan_pins || [get_property $end is_register_clock]} {
          continue
        }
        set register [get_cells -of_objects $end]
        set key [get_full_name $register]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend registers $register
        }
      }
      if {![llength $registers]} {
        break
      }
      lappend after $registers
      set sources [get_pins -of_objects $registers -filter "direction == output"]
    }
    if {![llength $data_ports] || $depth == $depth_limit} {
      error "$label read data does not reach stg_rd_data within $depth_limit registers"
    }
    if {$last_depth != [llength $after]} {
      error "$label read data reaches stg_rd_data after $last_depth and [llength $after] registers"
    }
    set data_ports [lsort -unique -dictionary $data_ports]

    # ------------------------------------------------------------------------
    # Stages and their worst setup paths
    # ------------------------------------------------------------------------

    set cycles [expr {[llength $before] + 1 + [llength $after]}]
    set stages {}
    set from   $address_ports
    foreach registers $before {
      lappend stages [worst_stage $from [data_pins $registers]]
      set from $registers
    }
    lappend stages [worst_stage $from $address_pins]
    set from $macro
    foreach registers $after {
      lappend stages [worst_stage $from [data_pins $registers]]
      set from $registers
    }
    lappend stages [worst_stage $from [get_ports $data_ports]]

    # Wire span from the address pins to the macro and back to its data pins
    set macro_points {}
    foreach iterm [$inst getITerms] {
      if {[string match raddr* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend macro_points [list $x $y]
        }
      }
    }
    if {![llength $macro_points]} {
      error "$label macro read address pins have no shapes"
    }
    set macro_centre [centre $macro_points]
    set span [expr {[distance $address_centre $macro_centre] + [distance $macro_centre [port_centre $data_ports]]}]

    set worst [lindex [lsort -real -index 0 $stages] 0 0]
    set line  [format "%-6s %d cycles, %2d data ports, span %6.1f um, worst stage slack %7.1f ps:" \
      $label $cycles [llength $data_ports] $span $worst]
    foreach stage $stages {
      append line [format " %.1f" [lindex $stage 0]]
    }
    puts $line
    set chain {}
    foreach registers [concat $before [list [list $macro]] $after] {
      lappend chain "[llength $registers] x [lindex [lsort -dictionary [names $registers]] 0]"
    }
    puts "       registers: [join $chain {, }]"
    dict lappend drivers [lsort [names [lindex $before end]]] $bank
    dict set results $bank [list $cycles $span $worst $stages]
  }

  # ==========================================================================
  # Farthest bank
  # ==========================================================================

  set farthest ""
  set weakest  ""
  set cycles   0
  set negative 0
  dict for {bank result} $results {
    lassign $result bank_cycles span worst stages
    set cycles [expr {max($cycles, $bank_cycles)}]
    if {$farthest eq "" || $span > [lindex [dict get $results $farthest] 1]} {
      set farthest $bank
    }
    if {$weakest eq "" || $worst < [lindex [dict get $results $weakest] 2]} {
      set weakest $bank
    }
    foreach stage $stages {
      if {[lindex $stage 0] < 0} {
        incr negative
      }
    }
  }

  lassign [dict get $results $farthest] bank_cycles span worst stages
  puts [format "farthest bank %d, span %.1f um; worst slack in bank %d, %.1f ps" \
    $farthest $span $weakest [lindex [dict get $results $weakest] 2]]
  set index 1
  foreach stage $stages {
    lassign $stage slack arrival required start end
    puts [format "stage %d  %8.1f ps slack  %8.1f arrival  %8.1f required  %s -> %s" \
      $index $slack $arrival $required $start $end]
    incr index
  }
  foreach stage $stages {
    lassign $stage slack arrival required start end from to
    report_checks -from $from -to $to -path_delay max -scenes $scene -format full -digits 1
  }

  # Synthesis can merge equal address registers of several banks
  dict for {registers sharing} $drivers {
    if {[llength $sharing] > 1} {
      puts "note: banks [join $sharing {, }] share the address registers [lindex $registers 0] and [expr {[llength $registers] - 1}] more"
    }
  }

  puts "FIGURE stg_read_cycles $cycles"
  puts [format "FIGURE stg_read_worst_slack_ps %.1f" [lindex [dict get $results $weakest] 2]]
  verdict [expr {$cycles <= $cycle_limit}] "read_path:cycles" \
    "[dict size $results] banks, at most $cycles cycles, limit $cycle_limit"
  verdict [expr {$negative == 0}] "read_path:setup" \
    "$negative stages with negative setup slack at $scene, worst [format %.1f [lindex [dict get $results $weakest] 2]] ps in bank $weakest"
} error]} {
  puts stderr $::errorInfo
  puts "FAIL read_path: $error"
  incr failures
}

puts "read_path: $failures failed"
exit [expr {$failures ? 1 : 0}]
