# Walk slice constraints shared by every mode, read once the mode file has created core_clk

set period [get_property [get_clocks core_clk] period]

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

# The fakeram views are typical only, so the SRAMs carry 10% instead of 5%
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets
# Every slice port is registered on both sides. The top drives each input from a
# spine station beside the slice and captures each output in one, so we give the
# outside 45% of the period in both directions. That covers the station's
# clock-to-output and the spine wire to the farthest pin of the spine edge, and
# leaves the slice 55% less uncertainty for its port buffers and the route to a
# port register in the strip. The pins stay on the spine edge in both rows (R0
# and MX), so one set of budgets holds for every instance.
source /opt/signoff/sdc.tcl
set budget [expr {0.45 * $period}]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
