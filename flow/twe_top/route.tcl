# Top routing: global route without overflow, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl

# Global routing sees the full tracks. The top uses only about 11% of them, but the
# slices' pins on the spine edges crowd every layer up to M5 in small spots. With
# the slice's adjustments (0.15 on M4) the route overflowed on 228 edges there, and
# still on 3 with only 0.1 on M2, each by a track, while the detailed router has
# room around each spot. With the slice's pins in blocks on M3 and M5 and the lane
# output registers fenced by the east edge, the slice's adjustments overflowed 591
# edges by up to 5 tracks where the lane FIFOs' wires enter the fence, so the top
# still keeps none.
set layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# The one edge that the route leaves a track over holds cell pins under the via
# stack of an M7 strap, with no free track left; detailed routing reaches them on M1
# and M2. One track over on up to four edges is tolerated.
set congestion_tolerance 1
set detail_layers {M2 M7}
set setup_floor_at_global_route -25

proc report_global {path} {
  report_worst_slack -max >> $path
  report_tns >> $path
  report_worst_slack -min >> $path
}

load_top_stage 4_cts $repair_corners
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $stage_dir/5_route.congestion.rpt
file delete $stage_dir/5_route.global.rpt
global_route_without_overflow $congestion_report $congestion_tolerance -congestion_iterations 150
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_global $stage_dir/5_route.global.rpt

# Repair on the global routes, then route globally again
repair_design
repair_setup
report_hold_endpoints $stage_dir/5_route.hold.rpt $hold_margin $repair_corners
repair_hold
detailed_placement
global_route_without_overflow $congestion_report $congestion_tolerance -congestion_iterations 150
estimate_parasitics -global_routing
report_global $stage_dir/5_route.global.rpt

# Detailed routing starts only where the clocks' own paths nearly meet setup. The
# flow leaves scan_en and test_mode free, and their paths into the cfg_clk domain
# fall under the crossing bound with a clock latency in their input delay. The
# sign-off modes hold both inputs constant, so those paths are not judged here.
set setup_slack Inf
foreach path [find_timing_paths -path_delay max -path_group {core_clk cfg_clk} -group_path_count 1] {
  set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
}
if {$setup_slack < $setup_floor_at_global_route} {
  error [format "setup slack %.1f ps at global route, below %.1f ps: not worth a detailed route" \
    $setup_slack $setup_floor_at_global_route]
}

# ASAP7's LEF has no antenna rules, so this only confirms a clean state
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
