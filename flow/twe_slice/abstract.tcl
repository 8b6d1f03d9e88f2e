# Slice views for the top, one corner per session: abstract LEF and a timing model

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl

set corner $::env(CORNER)
load_stage 3_place $::env(VIEWS_SDC) $corner
estimate_parasitics -placement

write_timing_model -library_name twe_slice_$corner $stage_dir/twe_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/twe_slice.lef
}
