# Top scan: swap the flops, place roughly, stitch the top's own chains by clock, clock gate and location.
# The column chains through the slices are wired in the RTL.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 1_floorplan $::env(FLOW_SDC)

scan_swap_flops scan_en $unscanned

# A quick placement gives the locations that the chains follow
global_placement -density $place_density -overflow 0.3 -skip_routability

set by_clock [scan_flops_by_clock [scan_flops {*} $unscanned] {core_clk cfg_clk}]
stitch_chains [dict get $by_clock core_clk] $core_chains bands
stitch_chains [dict get $by_clock cfg_clk] $cfg_chains bands

save_stage 2_scan
