# Flat timing of the top with every slice as its own routed netlist, one mode and one corner a session

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set top_spef $::env(TOP_SPEF)
set slice_spef $::env(SLICE_SPEF)
set failures {}

# The shift_free session must leave scan_en free, or it would time no more than shift
if {$mode eq "shift_free"} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*set_case_analysis.*scan_en} $text]} {
    error "$sdc holds scan_en by case analysis"
  }
}

# Both netlists, linked with each slice as a hierarchical instance
read_kit $corner $macro_lefs $macro_libs
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier twe_top

# Linking gives each slice a module of its own, named after the instance
set slices {}
foreach module_inst [[ord::get_db_block] getModInsts] {
  set name [$module_inst getName]
  if {[[$module_inst getMaster] getName] in [list $design ${design}_$name]} {
    lappend slices $name
  }
}
if {[llength $slices] == 0} {
  error "no instance of $design in the top netlist"
}

# A SPEF that names a net or pin the netlist lacks only warns, and some faults show only
# once the timer uses the parasitics, so any warning up to then stops the run. The FF
# views lack a few arcs (STA-1122), which is known and passed.
proc read_parasitics {} {
  set messages [capture_messages {
    read_spef $::top_spef
    foreach slice $::slices {
      read_spef -path $slice $::slice_spef
    }
    sta::worst_slack -max
  }]
  set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1122\])[A-Z]+-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading parasitics, first: [lindex $warnings 0]"
  }
}
read_parasitics

# Unannotated drivers are allowed only where nothing loads them (spare SRAM outputs,
# unused carry outputs)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "annotation report: no single pin for line '$line'"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach load [get_fanout -from $pin -pin_levels 1] {
    if {[get_full_name [get_cells -of_objects $load]] ne $cell} {
      lappend loaded $name
      break
    }
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  error "annotation report without its counts"
}
set partial [dict get $counts "partially unannotated"]
set annotation_line "parasitics: [llength $slices] slices, [dict get $counts unannotated] unannotated drivers, [llength $loaded] of them loaded, $partial partly annotated"
puts $annotation_line
if {[llength $loaded] || $partial} {
  lappend failures "[llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]), $partial partly annotated"
}

# Constraints behind the built trees, so the port delays count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The output loads are set after the SPEF, so the parasitics are read again
read_parasitics

set messages [capture_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
foreach warning [regexp -all -inline -line {^Warning: .*$} $messages] {
  lappend failures $warning
}

# Every scan flop clocked, the gated ones too
set scan_flops 0
set unclocked {}
foreach cell [all_registers -cells] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "name == SI"]] == 0} {
    continue
  }
  incr scan_flops
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $cell]
  }
}
set scan_line "scan flops: $scan_flops, [llength $unclocked] without a clock"
puts $scan_line
if {$scan_flops == 0} {
  lappend failures "no scan flops found"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] scan flops without a clock ([lrange $unclocked 0 4])"
}

# Clock gates and the scan flops behind them. A gate whose test enable is held at 1 by
# the mode's case analysis must still pass its clock, or the flops behind it go untimed.
set gates 0
set closed {}
set gated_flops 0
set gated_unclocked 0
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  incr gates
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_property $output clocks]] == 0} {
    lappend closed [get_full_name $cell]
  }
  set frontier $output
  while {[llength $frontier]} {
    set next {}
    foreach load [get_fanout -from $frontier -pin_levels 1 -trace_arcs all -flat] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set load_cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        if {[llength [get_pins -quiet -of_objects $load_cell -filter "name == SI"]]} {
          incr gated_flops
          if {[llength [get_property $load clocks]] == 0} {
            incr gated_unclocked
          }
        }
      } elseif {[get_property [get_property $load_cell liberty_cell] is_buffer]
                || [get_property [get_property $load_cell liberty_cell] is_inverter]} {
        lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
      }
    }
    set frontier $next
  }
}
set gate_line "clock gates: $gates, [llength $closed] passing no clock; scan flops behind them: $gated_flops, $gated_unclocked without a clock"
puts $gate_line
if {[llength $closed]} {
  lappend failures "[llength $closed] clock gates pass no clock ([lrange $closed 0 4])"
}
if {$gates > 0 && $gated_flops == 0} {
  lappend failures "no scan flop found behind the clock gates"
}

# Setup and hold, with the worst paths of each
set slice_ports {}
foreach slice $slices {
  lappend slice_ports {*}[get_pins -of_objects [get_cells $slice]]
}
set report_file $stage_dir/flat_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "flat timing, $mode mode, $corner, [llength $slices] slices"
puts $report $annotation_line
puts $report $scan_line
puts $report $gate_line
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  set line [format "%-5s worst %+.2f ps, total negative %.2f ps, %d violating endpoints" $check $worst $total $violators]
  puts $line
  puts $report $line
  if {$worst < 0 || $violators > 0} {
    lappend failures [format "%s %+.2f ps at %d endpoints" $check $worst $violators]
  }
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    lappend paths [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    set line [format "  %+8.2f ps  %s -> %s" {*}$path]
    puts $line
    puts $report $line
  }

  set path_end [lindex [find_timing_paths -through $slice_ports -path_delay $side -sort_by_slack] 0]
  if {$path_end eq ""} {
    lappend failures "no $check path crosses a slice port"
  } else {
    set line [format "  across the slice ports %+.2f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts $line
    puts $report $line
  }

  if {$violators > 0} {
    set starts {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr {$violators + 1}] -endpoint_path_count 1] {
      dict incr starts [get_full_name [get_property $path_end startpoint]]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $starts]
    set line "  violating endpoints by startpoint: [join [lrange $ranked 0 9] { }]"
    puts $line
    puts $report $line
  }
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file

set verdict [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
puts "flat timing $mode $corner: $verdict"
if {[llength $failures]} {
  exit 1
}
