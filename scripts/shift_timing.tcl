# Shift-mode timing of a placed or routed level at one corner, scan_en left free

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set corner $::env(CORNER)
set sdc $::env(SHIFT_SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*set_case_analysis.*scan_en} $text]} {
  error "$sdc holds scan_en by case analysis, so the clock gates would pass no clock"
}
# Behind the clock tree the port delays count from its mean arrival, so the constraints
# are read again once the parasitics are in. A load set after a SPEF is timed wrongly
# until the SPEF is read again.
set stage $::env(STAGE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set routed [expr {[scan $stage %d] >= 5}]
if {$routed && $spef eq ""} {
  error "stage $stage is routed, so it is timed only on extracted parasitics, and none were given"
}
if {$spef ne "" && ![file exists $spef]} {
  error "no parasitics at $spef for stage $stage"
}
if {[scan $stage %d] >= 4} {
  load_clocked_stage $stage $sdc [list $corner]
  if {$spef ne ""} {
    read_spef $spef
    read_constraints $sdc
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
  } else {
    estimate_parasitics -placement
    read_constraints $sdc
    set parasitics "placement estimate"
  }
} else {
  load_stage $stage $sdc $corner
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $stage_dir/shift_$corner.rpt w]
puts $report "shift timing of $stage at $corner, $parasitics"
set failures {}

# Setup and hold
foreach {check flag} {setup -max hold -min} {
  set slack [sta::worst_slack $flag]
  puts $report [format "%-6s worst slack %.2f ps" $check $slack]
  if {$slack < 0} {
    lappend failures [format "%s %.2f ps" $check $slack]
  }
}

# Every scan flop clocked, the gated ones too
set unclocked {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
    lappend unclocked [$inst getName]
  }
}
puts $report "$scan_flops scan flops, [llength $unclocked] without a clock [lrange $unclocked 0 4]"
if {$scan_flops == 0} {
  lappend failures "no scan flops"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] scan flops without a clock"
}
set messages [capture_messages {check_setup -verbose -no_clock}]
if {[regexp -line {^Warning: .*$} $messages warning]} {
  lappend failures $warning
}

puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 >> $stage_dir/shift_$corner.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/shift_$corner.rpt

set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
puts "shift timing $stage $corner ($parasitics): $verdict"
if {[llength $failures]} {
  exit 1
}
