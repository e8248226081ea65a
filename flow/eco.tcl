# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source flow/setup.tcl
open_stage $build/6_route.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Parasitics
# ============================================================================

# The repair works on the extracted parasitics of the sign-off run, one
# file per corner, so that it sees what sign-off sees.
set spef_dir $::env(SPEF_DIR)
foreach corner {SS FF TT} {
  set spef $spef_dir/$corner.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing; run make signoff first"
  }
  read_spef -corner $corner $spef
}

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

proc summary {step} {
  set handle [open $::build/eco_summary.txt a]
  puts $handle [format "%-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]]
  close $handle
}
file delete $build/eco_summary.txt
summary "start"

# ============================================================================
# Repair
# ============================================================================

# Unchanged cells are locked until the new and resized cells are legalized,
# so that only those move
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}

remove_fillers
global_route -start_incremental

unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Buffers that repair removed are gone from the block
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

global_route -end_incremental

# ============================================================================
# Detailed route of the touched nets
# ============================================================================

detailed_route -output_drc $build/eco_drc.rpt -verbose 0
global_connect

estimate_parasitics -global_routing
summary "routed"

write_db $build/6_eco.odb
