# Slice placement: timing-driven at the slow corner, repair, legalise

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 2_scan $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
check_macros

# The placer keeps none of its own sizing. With it, the five-context slice's target density
# rose to 0.61 and the strip along the spine edge placed at 60.5%, over its limit. The
# cells then fill the regions to 59.3% on average against their 60% limit, so placement
# spreads twice, to an overflow of 0.05 and, after the buffers of the repair, to a target
# just under the limit. Setup is repaired once the tree gives real clock arrivals, since
# at placement the repair sized 13,010 cells, mostly on paths that met.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -overflow 0.05
estimate_parasitics -placement
repair_design
global_placement -incremental -density 0.595 -keep_resize_below_overflow 0
estimate_parasitics -placement
detailed_placement
improve_placement

# Chains through the flops in their final places, then every endpoint timed
set chain_numbers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_numbers $chain
}
stitch_chains [scan_flops {*} {}] $chain_numbers stripes
check_constraints

estimate_parasitics -placement
write_verilog -remove_cells [list $tap_master] $stage_dir/3_place.v
save_stage 3_place
report_stage 3_place

# Legality and supplies, once the stage is saved for a look
check_placement -verbose
check_supplies
