# Subsystem top (twe_top) with eight twe_slice partitions.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the estimate of 18,000 cells of the top's own logic

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz at SS
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# West edge: tree-memory interface
[[timing.port]]
name = ["walk_*", "resp_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# East edge: interaction lanes to the force pipelines
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# West edge: register port on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5              # the top grid's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_tests_per_kcycle"   # FIGURE tests_per_kcycle from the workload run
min = 4000                          # at least 4 tests per cycle over the slices

# The die derived at RTL freeze from the 160 x 130 um slice: about 761 x 312 um,
# 2.44 to 1
[[goal]]
figure = "die_area_um2"
min = 234800
max = 239700
