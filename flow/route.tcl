# ============================================================================
# route.tcl
# Global route, repair and detailed route on M2 to M7
# ============================================================================

source flow/setup.tcl
open_stage $build/5_cts.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

# Figures of one step, appended to the stage summary
proc summary {step} {
  set handle [open $::build/route_summary.txt a]
  puts $handle [format "%-14s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]]
  close $handle
}
file delete $build/route_summary.txt

# ============================================================================
# Global route
# ============================================================================

# The reserved M7 tracks are routing obstructions from the floorplan, so
# the router sees them as blocked capacity. Detailed routing starts only
# from a global route without overflow.
if {[catch {global_route -congestion_report_file $build/route_congestion.rpt -verbose} message]} {
  error "route: global routing left overflow, see $build/route_congestion.rpt: $message"
}

estimate_parasitics -global_routing
summary "global route"

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Hold margin as after the tree
unset_dont_use {HB*_ASAP7_75t_L}
set hold_margin 5

# On run r15 the extraction read slews up to 409 ps at SS on scan port nets
# of 150 um and more, where these estimates had kept them under the 320 ps
# limit, so slew is repaired with a 30% margin. Setup is repaired to 10 ps.
# Outside its long nets, r15's worst path read 12 ps slower estimated than
# extracted, and its clock skew 3 ps smaller.
set slew_margin  30
set setup_margin 10

repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths, hold only, with scan_en free as after the tree
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

estimate_parasitics -global_routing
summary "repaired"

report_checks -path_delay max -group_path_count 20 -scenes SS -fields {fanout capacitance slew} \
  > $build/route_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {fanout capacitance slew} \
  > $build/route_hold.txt

# Detailed routing is worth its hours only on a database that is close to
# timing, since any later repair reroutes
set setup_floor -25
set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
if {$worst < $setup_floor} {
  error [format "route: setup slack %.1f ps at SS is below %d ps, see %s" $worst $setup_floor $build/route_setup.txt]
}

# ============================================================================
# Detailed route
# ============================================================================

# The kit's LEF has no antenna rules and no diode cell, so there is nothing
# for repair_antennas to do. check_antennas is left to sign-off, since on
# this design it ran for over 25 minutes on one thread.
detailed_route \
  -output_drc $build/route_drc.rpt \
  -save_guide_updates \
  -verbose    1

write_db $build/6_route.odb

# ============================================================================
# Reports
# ============================================================================

set violations [drc_markers $build/route_drc.rpt]
set handle [open $build/route_summary.txt a]
puts $handle [format "%-14s %d" "drc markers" $violations]
close $handle
