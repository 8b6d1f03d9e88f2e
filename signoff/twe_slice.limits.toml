# Walk slice (twe_slice): hardened once, placed eight times in twe_top.
# The slice's port budgets are the project's own and stand in signoff/twe_slice.toml.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the estimate of 24,000 cells

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz at SS
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeregfile_128x64 = 3.0

# The outline fixed at RTL freeze from 52% utilization: 160 x 130 um, where the
# frozen netlist's cells and taps, placed with scan and before the clock tree and
# hold repair, fill 51.7% of the core outside the SRAMs
[[goal]]
figure = "die_area_um2"
min = 20590
max = 21010
