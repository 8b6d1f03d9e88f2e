# Timing of the placed design under the functional constraints

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

load_stage 3_place $::env(FUNC_SDC)
estimate_parasitics -placement
set report $stage_dir/3_place.func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 >> $report
