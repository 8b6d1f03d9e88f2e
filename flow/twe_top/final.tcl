# Top finish: fillers, supplies, the final database, then timing on extracted wires

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl

load_top_stage 5_route $repair_corners

filler_placement $filler_masters
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF are written first
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $stage_dir/6_final.v
save_stage 6_final

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_constraints $::env(FLOW_SDC)
foreach corner $repair_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_stage 6_final
report_worst_slack -min >> $stage_dir/6_final.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/6_final.timing.rpt
report_clock_skew > $stage_dir/6_final.skew.rpt
check_supplies
