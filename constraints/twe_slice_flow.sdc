# Walk slice, for placement and repair: functional clock, scan_en free

create_clock -name core_clk -period 1176 [get_ports core_clk]

set port_budget_mode func

# scan_en is left free here, unlike the sign-off modes, so that shift paths and
# the gated registers are timed and get hold repair
source [file join [file dirname [info script]] twe_slice_common.sdc]

# scan_en only changes while the clock runs at the shift period, so its setup
# gets eight core periods; hold stays on the launch edge
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
