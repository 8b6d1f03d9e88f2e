# Top scan: swap the flops. The top's own chains are stitched once the flops are placed,
# so that no scan net pulls on the placement.
# The column chains through the slices are wired in the RTL.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 1_floorplan $::env(FLOW_SDC)

scan_swap_flops scan_en $unscanned

save_stage 2_scan
