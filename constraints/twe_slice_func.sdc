# Walk slice, functional mode

create_clock -name core_clk -period 1176 [get_ports core_clk]

# Scan is off in functional operation, so the clock gates follow their own enables
set_case_analysis 0 [get_ports scan_en]

set port_budget_mode func

source [file join [file dirname [info script]] twe_slice_common.sdc]
