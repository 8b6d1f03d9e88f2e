# Walk slice, scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift holds scan_en high: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set port_budget_mode shift

source [file join [file dirname [info script]] twe_slice_common.sdc]
