# Subsystem top, scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Shift holds scan_en high so every flop takes its scan input and every clock
# gate is open, and test_mode high so the reset synchronizers stay released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] twe_top_common.sdc]
