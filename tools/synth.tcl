# gatesyn script for one level at the slow corner; synth.mk sets the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: standard cells first (ps, fF), then the SRAMs, whose files are in ns
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names, stored polarity and equal copies, so that the
# sign-off RTL check and eqcheck can pair them with the RTL one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach folder $::env(SYNTH_LIBRARY_DIRS) {
  lappend read_options -library_dir $folder
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)
link_design

# Clock gates are placed by hand in the RTL and stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% beyond the sign-off derate, as room for what placement and
# the clock tree take from the estimate
set_timing_derate -late -cell_delay 1.10

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports are timed at the sign-off derate again
set_timing_derate -late -cell_delay 1.05

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

# Cell counts by kind and threshold voltage
set count [dict create total 0 register 0 buffer 0 inverter 0 tie 0 clock_gate 0 macro 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr count macro
    continue
  }
  dict incr count total
  switch $flavor {
    R {dict incr count RVT}
    L {dict incr count LVT}
    SL {dict incr count SLVT}
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr count register
  } elseif {[string match ICG* $master]} {
    dict incr count clock_gate
  } elseif {[string match TIE* $master]} {
    dict incr count tie
  } elseif {[get_property $cell is_buffer]} {
    dict incr count buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr count inverter
  }
}
set total [dict get $count total]
set report [open $out/cells.txt w]
puts $report [format "%-28s %8d" "standard cells" $total]
puts $report [format "%-28s %8d" "without buffers and ties" [expr {$total - [dict get $count buffer] - [dict get $count tie]}]]
foreach kind {register clock_gate buffer inverter tie macro} {
  puts $report [format "%-28s %8d" [string map {_ " "} $kind]s [dict get $count $kind]]
}
foreach flavor {RVT LVT SLVT} {
  set share [expr {$total ? 100.0 * [dict get $count $flavor] / $total : 0.0}]
  puts $report [format "%-28s %8d %6.1f%%" $flavor [dict get $count $flavor] $share]
}
puts $report [format "%-28s %8.1f" "worst slack, ideal clock (ps)" [worst_slack -max]]
puts $report [format "%-28s %8.1f" "total negative slack (ps)" [total_negative_slack -max]]
close $report
