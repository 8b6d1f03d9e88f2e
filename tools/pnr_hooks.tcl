# Stage hooks that hold laypnr's own commands; the flow calls them through run_hook

proc hook_after_load {} {
  set_effort $::env(PNR_EFFORT)
}

# Repair on extracted wires, routing again after each round, at every corner loaded.
# Every net is extracted exactly: with the quick extraction of most nets, the repair
# read the slice's hold 3.8 ps better than the final extraction did.
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $::kit/rcx_patterns.rules -exact] \
    -route_args [list -bottom_routing_layer [lindex $::detail_layers 0] -top_routing_layer [lindex $::detail_layers 1]]
}

# Hold repair of the ends under the margin alone: by default the tool also pads ends
# that meet it
proc hook_hold_repair {} {
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
}
