# Subsystem top, functional mode

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Functional operation holds scan off and lets the resets reach their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] twe_top_common.sdc]
