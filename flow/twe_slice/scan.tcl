# Slice scan: swap the flops, place roughly, stitch four chains by clock gate and location

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 1_floorplan $::env(FLOW_SDC)

scan_swap_flops scan_en {}

# A quick placement gives the locations that the chains follow
global_placement -density $place_density -overflow 0.3 -skip_routability

set chain_numbers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_numbers $chain
}
stitch_chains [scan_flops {*} {}] $chain_numbers stripes

save_stage 2_scan
