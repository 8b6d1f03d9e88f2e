# Procs shared by the stages of both levels

set kit $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)

proc kit_libraries {corner} {
  set lib_dir $::kit/lib/NLDM
  set files {}
  foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_timing_views {corner macro_libs} {
  foreach lib [kit_libraries $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc read_kit {corner macro_lefs macro_libs} {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_timing_views $corner $macro_libs
}

# A hook runs only where the tool's include defines it
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  if {[info procs hook_$name] eq ""} {
    source $::env(FLOW_HOOKS)
  }
  if {[info procs hook_$name] ne ""} {
    hook_$name
  }
}

proc load_stage {stage sdc {corner SS}} {
  read_timing_views $corner $::macro_libs
  read_db $::stage_dir/$stage.odb
  read_sdc $sdc
  source $::kit/setRC.tcl
  run_hook after_load
}

proc save_stage {stage} {
  write_def $::stage_dir/$stage.def
  write_db $::stage_dir/$stage.odb.new
  file rename -force $::stage_dir/$stage.odb.new $::stage_dir/$stage.odb
}

proc instances_of {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_instance {master_pattern name_pattern} {
  set found [instances_of $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_pattern matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc report_stage {stage} {
  set report $::stage_dir/$stage
  report_design_area > $report.area.rpt
  report_cell_usage > $report.cells.rpt
  report_worst_slack -max > $report.timing.rpt
  report_tns >> $report.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.rpt
  report_check_types -max_slew -max_capacitance -violators >> $report.timing.rpt
  report_vt_share $report.vt.rpt
}

proc report_vt_share {path} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set report [open $path w]
  dict for {vt count} $counts {
    puts $report [format "%-4s %6d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $report
}
