# Walk slice constraints shared by every mode, read once the mode file has created core_clk

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The top loads a data output with up to 13.8 fF and scan_out with up to 31.7 fF
set_load 16 [all_outputs]
set_load 32 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so the SRAMs carry 10% instead of 5%
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets
# Each group sets the outside's share of the path in ps, counted from the slice's mean
# clock arrival: maximum and minimum in func, then in shift. The slice keeps the rest
# of the period less the uncertainty. The top is measured against the same figures.
# An input's minimum of 15 ps is the top drivers' fastest clock-to-output at FF
# (38.5 ps) and shortest wire (8.8 ps), less the largest clock offset between the
# levels seen on rt-7 (26.8 ps), less 5 ps for the offset to move between layouts.

# Walk bus from the dispatch register, or the mid-die station, to the far column
set port_budget(walk) {input {walk_valid walk_data[*]} func {880 15} shift {4500 15}}
# Credit pulse to the dispatch counter or the walk-done station
set port_budget(walk_done) {output {walk_done} func {770 0} shift {4500 0}}
# Fill broadcast from the broadcast register, or the fill station, to the far column
set port_budget(fill) {input {fill_valid fill_data[*]} func {880 15} shift {4500 15}}
# Credit pulse to the broadcast counter or the fill-credit station
set port_budget(fill_credit) {output {fill_credit} func {720 0} shift {4500 0}}
# Miss key into the coalescer queue or the miss station, whose gated registers clock late
set port_budget(miss) {output {miss_key[*]} func {700 -50} shift {4500 -50}}
# miss_valid and interaction_valid are captured by clock gate latches in the top, not by
# registers, so they are budgeted as gate enables, by the top's gating check at a latch
# clocked 70 to 100 ps ahead of the slice's registers. Registering them would change the RTL.
# Miss valid into the gate enables of the coalescer queue and the miss station
set port_budget(miss_valid) {output {miss_valid} func {740 -30} shift {4500 -30}}
# Credit pulse from the coalescer, or the miss-credit station
set port_budget(miss_credit) {input {miss_credit} func {740 15} shift {4500 15}}
# Record into the column merge station queue, whose gated registers clock late
set port_budget(interaction) {output {interaction_data[*]} func {660 -32} shift {4500 -32}}
# Interaction valid into the gate enables of the column merge station queue
set port_budget(interaction_valid) {output {interaction_valid} func {700 -30} shift {4500 -30}}
# Credit pulse from the column merge station beside the slice
set port_budget(interaction_credit) {input {interaction_credit} func {600 15} shift {4500 15}}
# Configuration bus from the register file, or the configuration station, to the far column
set port_budget(config) {input {config_valid config_addr[*] config_data[*]} func {830 15} shift {4500 15}}
# Status bits to the register file, or the status station
set port_budget(status) {output {status_ready status_idle} func {780 -20} shift {4500 -20}}
# Column reset from the reset distribution register
set port_budget(reset) {input {rst_n} func {650 15} shift {4500 15}}
# scan_en is held by case analysis in both sign-off modes and multicycled in the flow
set port_budget(scan_en) {input {scan_en} func {530 0} shift {4500 0}}
# Scan chains join the top's scan ports, or the other slice of the column, with no
# register between. Every chain starts and ends beside its pins on the spine edge, so
# the outside can take most of the period, and the top's scan ports at the die edge
# need it. A scan input can come straight from a top port, whose minimum is 0.
set port_budget(scan_in) {input {scan_in[*]} func {900 0} shift {5000 0}}
set port_budget(scan_out) {output {scan_out[*]} func {920 0} shift {5000 0}}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
foreach group [lsort [array names port_budget]] {
  set setting $port_budget($group)
  lassign [dict get $setting $port_budget_mode] maximum minimum
  if {[dict exists $setting input]} {
    set ports [get_ports [dict get $setting input]]
    set_input_delay {*}$core -max $maximum $ports
    set_input_delay {*}$core -min $minimum $ports
  } else {
    set ports [get_ports [dict get $setting output]]
    set_output_delay {*}$core -max $maximum $ports
    set_output_delay {*}$core -min $minimum $ports
  }
}
