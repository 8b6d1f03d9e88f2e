# Top routing: global route without overflow, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl
source $::env(FLOW_DIR)/twe_top/balance.tcl

# The vertical layers carry the access to the slice pins along the spine, and keep the
# slice's reserve (0.2 on M3, 0.15 on M5). The via stacks under the M7 straps left one
# or two vertical tracks per strap before the straps were narrowed, and any reserve
# overflowed there. The horizontal layers carry the spine's buses across those stacks
# and keep none: 0.05 left 14 edges over.
set layer_adjustments {M2 0.0 M3 0.2 M4 0.0 M5 0.15 M6 0.0 M7 0.0}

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
# The ports' hold from 10 ps below their minimum delays, through the repair on extracted
# wires (setup.tcl); the final stage reads them as sign-off does
read_constraints_for_hold
estimate_parasitics -global_routing
report_global $stage_dir/5_route.global.rpt

# Repair on the global routes, then route globally again. Hold goes first, because
# the setup repair takes itself back when it costs hold slack: with the tree's hold
# misses still open it dropped a repair to +72.9 ps and left -300.9 ps.
repair_design
report_hold_endpoints $stage_dir/5_route.hold.rpt $hold_margin $repair_corners
repair_hold
repair_setup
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

# On extracted wires, where the estimates were 4 to 15 ps off: the top's registers at
# each slice's ports drawn closer together, then the slices balanced on them once more.
# Only thresholds change, so no wire moves.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $stage_dir/5_route.spef
}
narrow_port_register_ranges
balance_slice_thresholds $slice_balance_target_routed

save_stage 5_route
report_stage 5_route
report_worst_slack -min >> $stage_dir/5_route.timing.rpt
