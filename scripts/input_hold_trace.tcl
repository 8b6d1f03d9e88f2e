# Hold of the walk and response input registers at FF, on placement estimates and on global routes

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl

set report $::env(TRACE_REPORT)
set trace_pin {u_response_input.skid_data[105]$_DFF_P_/D}

proc input_hold {label} {
  set worst 1e9
  set count 0
  foreach pin [get_pins -of_objects [get_cells {u_response_input.* u_walk_input.*}] -filter "direction==input"] {
    if {[get_property [get_property $pin liberty_port] name] ne "D"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 3.0} {
      incr count
    }
  }
  if {$worst == 1e9} {
    error "no timed input register found"
  }
  set line [format "%s: worst hold %.1f ps, %d registers under 3 ps" $label $worst $count]
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
  report_checks -path_delay min -through [get_pins $::trace_pin] -format full_clock_expanded \
    -digits 1 -corner FF >> $::report
}

file delete $report
load_top_stage 4_cts $repair_corners
set_dont_use $dont_use
read_constraints_for_hold
estimate_parasitics -placement
input_hold "4_cts, placement estimate"

# Global route as the route stage sets it up, without its repairs
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.0 M3 0.2 M4 0.0 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 150
estimate_parasitics -global_routing
input_hold "4_cts, global routes"
