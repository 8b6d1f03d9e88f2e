# Slice scan: swap the flops, place roughly, stitch four chains by location

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 1_floorplan $::env(FLOW_SDC)

scan_swap_flops scan_en {}

# A quick placement gives the locations that the chains follow
global_placement -density $place_density -overflow 0.3 -skip_routability

set flops [scan_flops {*} {}]
set chains [order_chains $flops $scan_chains 4.0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  stitch_chain [lindex $chains $chain] "scan_in\[$chain\]" "scan_out\[$chain\]"
}

save_stage 2_scan
