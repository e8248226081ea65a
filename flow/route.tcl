# ============================================================================
# route.tcl
# Global route, repair and detailed route on M2 to M7
# ============================================================================

source flow/setup.tcl
open_stage $build/5_cts.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Global route
# ============================================================================

# Detailed routing starts only from a global route without overflow
if {[catch {global_route -congestion_report_file $build/route_congestion.rpt -verbose} message]} {
  error "route: global routing left overflow, see $build/route_congestion.rpt: $message"
}

estimate_parasitics -global_routing

unset_dont_use {HB*_ASAP7_75t_L}
set hold_margin 10

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift paths, hold only, as after the tree
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    $top_layer \
  -output_drc           $build/route_drc.rpt \
  -save_guide_updates \
  -verbose              1

write_db $build/6_route.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {fanout capacitance slew} \
  > $build/route_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {fanout capacitance slew} \
  > $build/route_hold.txt
