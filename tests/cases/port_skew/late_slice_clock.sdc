
# Added to the top's shift constraints: the root clock buffer of u_slice_1 is given
# 80 ps, about 60 ps more than its own, so every scan pair into and out of that slice
# is clocked that much apart
set_assigned_delay -cell -from [get_pins u_slice_1/clkbuf_0_core_clk/A] -to [get_pins u_slice_1/clkbuf_0_core_clk/Y] 80
