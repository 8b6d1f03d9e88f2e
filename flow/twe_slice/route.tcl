# Slice routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl

load_clocked_stage 4_cts $::env(FLOW_SDC) $repair_corners
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Global route, stopping on overflow so that no congested design reaches the router
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The adjustments keep 5 to 30% of each layer's tracks for detailed routing, so an
# edge one track over them is still routable, and the router is left to clear it
set congestion_report $stage_dir/5_route.congestion.rpt
set congestion_tolerance 1
global_route_without_overflow $congestion_report $congestion_tolerance
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/5_route.global.rpt
report_tns >> $stage_dir/5_route.global.rpt
report_worst_slack -min >> $stage_dir/5_route.global.rpt

# Repair on the global routes, then a full global route again, since an incremental
# one left a few edges over capacity where the hold buffers gather
repair_design
repair_setup
report_hold_endpoints $stage_dir/5_route.hold.rpt $hold_margin $repair_corners
repair_hold
detailed_placement
global_route_without_overflow $congestion_report $congestion_tolerance
estimate_parasitics -global_routing
report_worst_slack -max >> $stage_dir/5_route.global.rpt
report_tns >> $stage_dir/5_route.global.rpt
report_worst_slack -min >> $stage_dir/5_route.global.rpt

# Detailed routing takes most of the run, so it starts only where setup is nearly met
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $setup_floor_at_global_route} {
  error [format "setup slack %.1f ps at global route, below %.1f ps: not worth a detailed route" \
    $setup_slack $setup_floor_at_global_route]
}

# ASAP7's LEF has no antenna rules and the kit no diode, so this only confirms a clean state
set antenna_violations [check_antennas -report_file $stage_dir/5_route.antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

lassign $detail_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $stage_dir/5_route.drc.rpt -verbose 1

run_hook routed_repair

save_stage 5_route
report_stage 5_route
report_worst_slack -min >> $stage_dir/5_route.timing.rpt
