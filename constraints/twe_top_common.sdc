# Subsystem top constraints shared by every mode, read once the mode file has created the clocks

set core_period [get_property [get_clocks core_clk] period]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Flat timing loads the slices' SRAMs too. Their views are typical only, so they
# carry 10% there as in the slice. With the slices' abstracts there are none.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set sram_cells [get_lib_cells -quiet */$macro]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# The minimum port delays are 0. The layout flow's hold repair alone sets
# ::flow_port_min_delay below 0, as a margin of its own (the top's flow settings say why);
# sign-off, the views and every other reading keep 0.
set port_min_delay 0
if {[info exists ::flow_port_min_delay]} {
  set port_min_delay $::flow_port_min_delay
}

# West edge: tree-memory interface
set west_inputs [get_ports {walk_valid walk_data* resp_valid resp_data* req_ready}]
set west_outputs [get_ports {walk_ready resp_ready req_valid req_data*}]
set_input_delay {*}$core -max 530 $west_inputs
set_input_delay {*}$core -min $port_min_delay $west_inputs
set_output_delay {*}$core -max 530 $west_outputs
set_output_delay {*}$core -min $port_min_delay $west_outputs

# East edge: interaction lanes
set east_inputs [get_ports lane*_ready]
set east_outputs [get_ports {lane*_valid lane*_data*}]
set_input_delay {*}$core -max 420 $east_inputs
set_input_delay {*}$core -min $port_min_delay $east_inputs
set_output_delay {*}$core -max 420 $east_outputs
set_output_delay {*}$core -min $port_min_delay $east_outputs

# West edge: register port on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg -max 2500 $register_inputs
set_input_delay {*}$cfg -min $port_min_delay $register_inputs
set_output_delay {*}$cfg -max 2500 $register_outputs
set_output_delay {*}$cfg -min $port_min_delay $register_outputs

# Test controls and scan chains. Chains 0 to 19 run through core_clk registers and
# are timed on core_clk like the slices' own scan ports; chain 20 holds the cfg_clk
# registers alone, so its ports are timed on cfg_clk with the same 45% budget.
set cfg_period [get_property [get_clocks cfg_clk] period]
set cfg_chain_inputs [get_ports {scan_in[20]}]
set cfg_chain_outputs [get_ports {scan_out[20]}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode}] $core_chain_inputs]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $test_inputs
set_input_delay {*}$core -min $port_min_delay $test_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $core_chain_outputs
set_output_delay {*}$core -min $port_min_delay $core_chain_outputs
set_input_delay {*}$cfg -max [expr {0.45 * $cfg_period}] $cfg_chain_inputs
set_input_delay {*}$cfg -min $port_min_delay $cfg_chain_inputs
set_output_delay {*}$cfg -max [expr {0.45 * $cfg_period}] $cfg_chain_outputs
set_output_delay {*}$cfg -min $port_min_delay $cfg_chain_outputs

# Both resets assert asynchronously and meet a clock only at their synchronizers.
# We bound their wires to one core period instead of timing them to a clock, and
# leave hold unchecked because release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# core_clk and cfg_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or into a register whose data the four-phase handshake holds
# stable, so we bound each crossing to one core period and check no hold across it.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
