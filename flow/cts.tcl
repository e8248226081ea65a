# ============================================================================
# cts.tcl
# Clock trees, macro clock pins and post-tree repair
# ============================================================================

source flow/setup.tcl
open_stage $build/4_place.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire model is 51 ohm/um; the tree is routed on M5 and
# above, so it is estimated as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and are
# hung on the register tree beside them afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/$pin is not on clk"
    }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# ============================================================================
# Clock trees
# ============================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# The root buffer sits at the middle of the registers, far from the clk pin
# on the north edge, and the port's own driver gave its input a 210 ps slew.
# A buffer beside the pin drives that wire instead.
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_buffer [insert_buffer \
  -net         [[$clock_port getNet] getName] \
  -buffer_cell BUFx12_ASAP7_75t_L \
  -location    [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 4.0}]] \
  -buffer_name clock_port_buffer]
set port_buffer [$block findInst [get_full_name $port_buffer]]
$port_buffer setSourceType TIMING
[[$port_buffer findITerm Y] getNet] setSigType CLOCK

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock gate branches
# ============================================================================

# Latest arrival of the clock edge at a pin at the slow corner, and the
# earliest at the fast corner, in ps
sta::set_cmd_scene [sta::find_scene SS]
proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [sta::get_property $pin arrival_max_rise]
}

proc fast_arrival {iterm} {
  sta::set_cmd_scene [sta::find_scene FF]
  set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set time [sta::get_property $pin arrival_min_rise]
  sta::set_cmd_scene [sta::find_scene SS]
  return $time
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Nets of the clk tree that no clock gate has passed, each with its driver
proc ungated_tree {} {
  set root  [[$::block findBTerm clk] getNet]
  set nets  [list $root ""]
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next   [$output getNet]
      if {$next ne "NULL" && [$next getSigType] eq "CLOCK"} {
        lappend nets $next $output
        lappend queue $next
      }
    }
  }
  return $nets
}

# Nets of one tree below a net, through its buffers but no clock gate, and
# the register clock pins on them. Dummy loads have no output net.
proc tree_below {net} {
  set nets      {}
  set registers {}
  set queue     [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      } elseif {[string match BUFx* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $registers]
}

# The builder leaves a few registers on a trunk net beside the buffers of
# the next level, a level early. Each joins the nearest leaf of its tree.
proc join_leaves {root} {
  set trunk  {}
  set leaves {}
  foreach net [lindex [tree_below $root] 0] {
    set buffers   0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      } elseif {[string match BUFx* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    }
    if {$buffers} {
      lappend trunk {*}$registers
    } elseif {[llength $registers]} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  if {![llength $leaves]} {
    return 0
  }
  foreach iterm $trunk {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
  }
  return [llength $trunk]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set moved [join_leaves [[$block findBTerm clk] getNet]]
foreach gate $gates {
  incr moved [join_leaves [[$gate findITerm GCLK] getNet]]
}
puts "cts: $moved registers moved from trunk nets to leaves"
estimate_parasitics -placement

# The builder hangs the clock gates on a tree of their own and pads it with
# delay buffers from its own delay model, so the gated branches land up to
# 80 ps apart at SS. Each gate is tapped again from the free tree through a
# buffer chain of its own, so that the mean arrival of its registers meets
# that of the free registers. The first buffer stands at the tap and the
# rest beside the gate. Each round measures the result and corrects the
# estimate, and the best match is kept.
set gate_tap_buffer    BUFx8_ASAP7_75t_L
set gate_chain_buffer  BUFx4_ASAP7_75t_L
set gate_first_delay   24.0
set gate_stage_delay   16.0
set gate_reach         8.0
set gate_chain_limit   6
set gate_wire_penalty  0.15
set gate_stage_penalty 1.0
set gate_rounds        4
set gate_window        4.0

set free_registers [lindex [tree_below [[$block findBTerm clk] getNet]] 1]
set free_target    [mean_arrival $free_registers]

set gate_taps {}
dict for {net driver} [ungated_tree] {
  if {$driver eq ""} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points $x $y
  }
  dict set gate_taps $net [list [arrival $driver] $points]
}

proc gate_chain_delay {count} {
  if {$count == 0} {
    return 0.0
  }
  return [expr {$::gate_first_delay + ($count - 1) * $::gate_stage_delay}]
}

# Replaces whatever joins a gate's clock pin to the tree with a chain of
# count buffers from the tap net, or with the tap net itself
set gate_chains {}
proc build_gate_chain {gate tap count index tap_point} {
  if {[dict exists $::gate_chains $index]} {
    lassign [dict get $::gate_chains $index] buffers nets
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lassign [$gate getLocation] gate_x gate_y
  set input   $tap
  set buffers {}
  set nets    {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set master [expr {$stage == 1 ? $::gate_tap_buffer : $::gate_chain_buffer}]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] gate_clock_${index}_$stage]
    if {$stage == 1} {
      $buffer setLocation {*}$tap_point
    } else {
      $buffer setLocation [expr {round($gate_x - $stage * 0.6 * $::dbu)}] $gate_y
    }
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $::block gate_clock_${index}_net_$stage]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    lappend buffers $buffer
    lappend nets    $input
  }
  $iterm connect $input
  dict set ::gate_chains $index [list $buffers $nets]
}

set gate_matches {}
set index 0
foreach gate $gates {
  set registers [lindex [tree_below [[$gate findITerm GCLK] getNet]] 1]
  if {![llength $registers]} {
    continue
  }
  set depth [expr {[mean_arrival $registers] - [arrival [$gate findITerm CLK]]}]
  lassign [$gate getLocation] gate_x gate_y
  set options {}
  dict for {net tap_entry} $gate_taps {
    lassign $tap_entry time points
    set distance ""
    foreach {x y} $points {
      set here [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set point    [list $x $y]
      }
    }
    lappend options $net [expr {$time + $depth}] $distance $point
  }
  dict set gate_matches $gate [dict create index $index registers $registers options $options \
    bias 0.0 tap "" point "" count 0 estimate 0.0 best ""]
  incr index
}

for {set round 0} {$round <= $gate_rounds} {incr round} {
  dict for {gate match} $gate_matches {
    dict with match {
      if {$round == $gate_rounds} {
        lassign $best error tap count estimate point
      } else {
        set choice ""
        foreach {net time distance spot} $options {
          for {set stages 0} {$stages <= $gate_chain_limit} {incr stages} {
            if {$stages == 0 && $distance > $gate_reach} {
              continue
            }
            set guess [expr {$time + [gate_chain_delay $stages] + $bias}]
            set miss  [expr {$guess - $free_target}]
            set cost  [expr {abs($miss) + $gate_wire_penalty * $distance + $gate_stage_penalty * $stages}]
            if {$choice eq "" || $cost < [lindex $choice 0]} {
              set choice [list $cost $net $stages $guess $spot]
            }
          }
        }
        lassign $choice cost tap count estimate point
      }
      build_gate_chain $gate $tap $count $index $point
    }
    dict set gate_matches $gate $match
  }

  estimate_parasitics -placement
  set off 0
  dict for {gate match} $gate_matches {
    dict with match {
      set time  [mean_arrival $registers]
      set error [expr {$time - $free_target}]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} {
        set best [list $error $tap $count $estimate $point]
      }
      set bias [expr {$bias + $time - $estimate}]
      if {abs($error) > $gate_window} {
        incr off
      }
    }
    dict set gate_matches $gate $match
  }
  puts "cts: gate round $round, [dict size $gate_matches] gates, $off off by more than $gate_window ps"
  if {!$off} {
    break
  }
}

# Buffers of the former gate tree that now drive nothing, with their
# dummy loads
set removed 1
while {$removed} {
  set removed 0
  foreach net [lindex [tree_below [[$block findBTerm clk] getNet]] 0] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads   0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend dummies [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
estimate_parasitics -placement

set handle [open $build/cts_gate_clocks.txt w]
puts $handle [format "%-58s %9s %7s %7s %6s %7s  %s" gate registers target arrival error stages tap]
dict for {gate match} $gate_matches {
  dict with match {}
  set time [mean_arrival $registers]
  puts $handle [format "%-58s %9d %7.1f %7.1f %6.1f %7d  %s" \
    [$gate getName] [llength $registers] $free_target $time [expr {$time - $free_target}] $count [$tap getName]]
}
close $handle

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Registers within a few cells of a group of macro pins, upstream of its
# inputs or downstream of its outputs
proc neighbours {macro patterns direction} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set found {}
  set seen  {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set found $inst [$inst findITerm CLK]
          continue
        }
        if {[string match ICG* $master]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# The macro inputs need 50 ps of hold after the clock and have over 500 ps
# of setup to spare, so each macro is clocked this far ahead of its
# registers. That meets their hold without a hold buffer on every input.
set macro_lead 60.0

# Each macro clock pin is matched to the mean arrival of the registers that
# feed it and that it feeds, less the lead. Those registers sit in the
# channel beside the macro, behind clock gates of their own. The pin joins a
# net of the ungated tree through a short buffer chain of its own, the first
# buffer at the tap and the rest in the channel, with the tap and length
# that come nearest the target. Each round measures the result and corrects
# the pin's estimate, and the best match seen is kept. A direct connection
# would load a leaf with the pin's 25 fF and delay its registers, and a lone
# buffer far from the pin would drive that load through a long wire with a
# slow edge, so it is used only near the tap.
set tap_buffer     BUFx8_ASAP7_75t_L
set chain_buffer   BUFx2_ASAP7_75t_L
set macro_buffer   BUFx12_ASAP7_75t_L
set single_reach   15.0
set stage_delay    18.0
set last_delay     30.0
set wire_penalty   0.15
set stage_penalty  1.0
set late_penalty   1.5
set chain_limit    6
set match_rounds   4
set match_window   6.0

set taps {}
dict for {net driver} [ungated_tree] {
  set time   [expr {$driver eq "" ? 0.0 : [arrival $driver]}]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points $x $y
  }
  dict set taps $net [list $time $points]
}

# Replaces whatever joins a macro clock pin to the tree with a chain of
# count buffers from the tap net. The first stands at the tap and drives
# the wire to the channel, the last drives the pin.
set chains {}
proc build_chain {iterm tap count index tap_point} {
  if {[dict exists $::chains $index]} {
    lassign [dict get $::chains $index] buffers nets
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side    [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set input   $tap
  set buffers {}
  set nets    {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    if {$stage == $count} {
      set master $::macro_buffer
    } elseif {$stage == 1} {
      set master $::tap_buffer
    } else {
      set master $::chain_buffer
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] macro_clock_${index}_$stage]
    if {$stage == 1} {
      $buffer setLocation {*}$tap_point
    } else {
      $buffer setLocation [expr {round($pin_x + $side * (2.5 + $stage * 0.5) * $::dbu)}] [expr {round($pin_y)}]
    }
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $::block macro_clock_${index}_net_$stage]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    lappend buffers $buffer
    lappend nets    $input
  }
  $iterm connect $input
  dict set ::chains $index [list $buffers $nets]
}

proc chain_delay {count} {
  return [expr {$::last_delay + ($count - 1) * $::stage_delay}]
}

set matches {}
set index   0
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "wclk"} {
    set registers [neighbours $macro {wdata_in* waddr_in* wen_in wmask_in*} in]
  } else {
    set registers [concat [neighbours $macro {raddr_in* ren_in} in] [neighbours $macro {rdata_out*} out]]
  }
  if {![llength $registers]} {
    error "cts: no register beside [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set sum 0.0
  foreach clock_pin $registers {
    set sum [expr {$sum + [arrival $clock_pin]}]
  }
  set target [expr {$sum / [llength $registers] - $macro_lead}]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set options {}
  dict for {net tap_entry} $taps {
    lassign $tap_entry time points
    set distance ""
    foreach {x y} $points {
      set here [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set point    [list $x $y]
      }
    }
    lappend options $net $time $distance $point
  }
  dict set matches $iterm [dict create target $target index $index registers [llength $registers] \
    options $options bias 0.0 tap "" point "" count 0 estimate 0.0 best ""]
  incr index
}

for {set round 0} {$round <= $match_rounds} {incr round} {
  dict for {iterm match} $matches {
    dict with match {
      set choice ""
      if {$round == $match_rounds} {
        lassign $best error tap count estimate point
      } else {
        foreach {net time distance spot} $options {
          for {set stages 1} {$stages <= $chain_limit} {incr stages} {
            if {$stages == 1 && $distance > $single_reach} {
              continue
            }
            set guess [expr {$time + [chain_delay $stages] + $bias}]
            set miss  [expr {$guess - $target}]
            set cost  [expr {($miss > 0 ? $late_penalty * $miss : -$miss) + $wire_penalty * $distance + $stage_penalty * $stages}]
            if {$choice eq "" || $cost < [lindex $choice 0]} {
              set choice [list $cost $net $stages $guess $spot]
            }
          }
        }
        lassign $choice cost tap count estimate point
      }
      build_chain $iterm $tap $count $index $point
    }
    dict set matches $iterm $match
  }

  estimate_parasitics -placement
  set off 0
  dict for {iterm match} $matches {
    dict with match {
      set time  [arrival $iterm]
      set error [expr {$time - $target}]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} {
        set best [list $error $tap $count $estimate $point]
      }
      set bias [expr {$bias + $time - $estimate}]
      if {abs($error) > $match_window} {
        incr off
      }
    }
    dict set matches $iterm $match
  }
  if {!$off} {
    break
  }
}

detailed_placement
estimate_parasitics -placement

set handle [open $build/cts_macro_clocks.txt w]
puts $handle [format "%-58s %9s %7s %7s %6s %7s  %s" pin registers target arrival error stages tap]
dict for {iterm match} $matches {
  dict with match {}
  set time [arrival $iterm]
  puts $handle [format "%-58s %9d %7.1f %7.1f %6.1f %7d  %s" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $registers $target $time [expr {$time - $target}] $count [$tap getName]]
}
close $handle

# ============================================================================
# Scan chain order
# ============================================================================

# Placement stitched each chain along a serpentine before the tree existed,
# so neighbours on a chain can sit under leaves 80 ps apart, and a shift from
# an early flop into a late one fails hold at SI. Inside each chain the flops
# are reordered from the latest clock to the earliest at the fast corner, in
# bands of similar arrival, each band along the serpentine again. Narrow
# bands cost about 4% more wire and halve the hold buffers on SI. The first
# and last flop of every chain keep their places, so the chain list from
# placement holds.
#
# A shift between two gated branches carries the derate of both branches'
# own clock paths, about 10 ps at FF, where a shift inside one branch
# shares its path down to the leaves. With the branches balanced, bands
# alone would hop between branches at almost every flop, so each chain is
# ordered branch by branch, from the latest branch mean to the earliest.
set scan_band  2.0
set scan_row   [expr {round(5.4 * $dbu)}]
set scan_limit 5000

# The flop whose scan input hangs on the net, directly or through the
# buffers that placement repair put on long wires. Those buffers are noted,
# since reordering can leave them without a load.
set scan_buffers {}
proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        dict set ::scan_buffers $inst 1
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The clock gate that a register's clock passes, or none
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set handle [open $build/cts_scan_order.txt w]
for {set chain 0} {$chain < 24} {incr chain} {
  set members {}
  set flop    [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "" && [llength $members] < $scan_limit} {
    lappend members $flop
    set flop [scan_load [[$flop findITerm QN] getNet]]
  }
  if {[llength $members] < 4} {
    error "cts: scan chain $chain traced to [llength $members] flops"
  }

  set interior [lrange $members 1 end-1]
  set times    {}
  set latest   0.0
  set groups   {}
  foreach flop $interior {
    dict set times $flop [fast_arrival [$flop findITerm CLK]]
    set latest [expr {max($latest, [dict get $times $flop])}]
    dict lappend groups [clock_gate_above [$flop findITerm CLK]] [dict get $times $flop]
  }
  set ranks {}
  dict for {gate group} $groups {
    lappend ranks [list $gate [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]]
  }
  set rank {}
  foreach item [lsort -real -decreasing -index 1 $ranks] {
    dict set rank [lindex $item 0] [dict size $rank]
  }
  set keyed {}
  foreach flop $interior {
    lassign [$flop getLocation] x y
    set band [expr {int(($latest - [dict get $times $flop]) / $scan_band)}]
    set row  [expr {$y / $scan_row}]
    set group [dict get $rank [clock_gate_above [$flop findITerm CLK]]]
    lappend keyed [list $group $band $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [list [lindex $members 0]]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend ordered [lindex $item 4]
  }
  lappend ordered [lindex $members end]

  set previous [lindex $ordered 0]
  foreach flop [lrange $ordered 1 end] {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
    set previous $flop
  }
  puts $handle [format "%2d %5d %3d bands" $chain [llength $members] \
    [expr {int(($latest - [tcl::mathfunc::min {*}[dict values $times]]) / $scan_band) + 1}]]
}
close $handle

# Buffers that served only a scan input before the reorder
set removed 1
while {$removed} {
  set removed 0
  dict for {buffer flag} $scan_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[$output getITerms] eq [list [$buffer findITerm Y]] && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict unset scan_buffers $buffer
      set removed 1
    }
  }
}
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# HB delay cells serve hold repair only. The margin covers the change from
# placement to routed parasitics. A margin of 10 ps would double the hold
# buffers, most of them on scan inputs that shift between flops of one leaf.
unset_dont_use {HB*_ASAP7_75t_L}
set hold_margin 5

# Setup repair stops at zero slack, and the hold cells that follow eat a
# few ps of it on the balanced tree, so setup is repaired to a small margin.
set setup_margin 2

repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths are hold checked with scan_en free, as in the shift mode, so
# that the scan inputs' checks of both values of SE apply. Held at 1 it would
# hold every clock gate's test enable high, and OpenSTA passes no clock
# through such a gate. Setup there is met at the shift clock, so only hold is
# repaired.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

write_db $build/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {fanout capacitance slew} \
  > $build/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {fanout capacitance slew} \
  > $build/cts_hold.txt
report_clock_skew > $build/cts_skew.txt

set slow   [sta::find_scene SS]
set fast   [sta::find_scene FF]
set handle [open $build/cts_summary.txt w]
puts $handle [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $handle [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $handle [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

set cell_area 0.0
set cells     0
set slvt      0
set delay     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]]} {
    incr delay
  }
}
puts $handle [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $handle [format "%-24s %10d" "cells" $cells]
puts $handle [format "%-24s %10d" "delay cells" $delay]
puts $handle [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $handle
