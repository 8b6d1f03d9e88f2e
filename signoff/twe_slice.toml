# Walk slice: hardened once, placed eight times in the top
include = ["signoff/twe_slice.limits.toml", "signoff/twe_slice.rebuilt.toml", "signoff/twe_slice.faults.toml"]
design = "designs/twe_slice.json"

[files]
synth = "build/synth/twe_slice/twe_slice.v"
def = "build/layout/twe_slice/6_final.def"
gds = "build/layout/twe_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_slice_shift.sdc"]

# Every port, clocks included, in every mode. The load is the largest that the top
# puts on a slice output (13.8 fF on a data output, 31.7 fF on scan_out, rt-7).
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 16.0

[[timing.port]]
name = ["scan_out*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32.0

# Slice port budgets, one set for every instance in R0 and MX, per port group as the
# slice constraints set them and the Slice Port Budgets document derives them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.529]
output_ns = [0.0, 0.529]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["walk_valid", "walk_data*"]
modes = ["func"]
input_ns = [0.015, 0.88]

[[timing.port]]
name = ["walk_done"]
modes = ["func"]
output_ns = [0, 0.77]

[[timing.port]]
name = ["fill_valid", "fill_data*"]
modes = ["func"]
input_ns = [0.015, 0.88]

[[timing.port]]
name = ["fill_credit"]
modes = ["func"]
output_ns = [0, 0.72]

[[timing.port]]
name = ["miss_key*"]
modes = ["func"]
output_ns = [-0.05, 0.7]

[[timing.port]]
name = ["miss_key*"]
modes = ["shift"]
output_ns = [-0.05, 4.5]

[[timing.port]]
name = ["miss_valid"]
modes = ["func"]
output_ns = [-0.03, 0.74]

[[timing.port]]
name = ["miss_valid"]
modes = ["shift"]
output_ns = [-0.03, 4.5]

[[timing.port]]
name = ["miss_credit"]
modes = ["func"]
input_ns = [0.015, 0.74]

[[timing.port]]
name = ["interaction_data*"]
modes = ["func"]
output_ns = [-0.032, 0.66]

[[timing.port]]
name = ["interaction_data*"]
modes = ["shift"]
output_ns = [-0.032, 4.5]

[[timing.port]]
name = ["interaction_valid"]
modes = ["func"]
output_ns = [-0.03, 0.7]

[[timing.port]]
name = ["interaction_valid"]
modes = ["shift"]
output_ns = [-0.03, 4.5]

[[timing.port]]
name = ["interaction_credit"]
modes = ["func"]
input_ns = [0.015, 0.6]

[[timing.port]]
name = ["config_valid", "config_addr*", "config_data*"]
modes = ["func"]
input_ns = [0.015, 0.83]

[[timing.port]]
name = ["status_ready", "status_idle"]
modes = ["func"]
output_ns = [-0.02, 0.78]

[[timing.port]]
name = ["status_ready", "status_idle"]
modes = ["shift"]
output_ns = [-0.02, 4.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.015, 0.65]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0, 0.92]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0, 5]

# Record bits that the formats keep at zero: [63:53] of the cell record and
# [191:187] of the walk assignment. The ports carry whole records, so that the
# top and the slice share one layout of each.
[[allow]]
what = "unread_input"
names = ["fill_data[53]", "fill_data[54]", "fill_data[55]", "fill_data[56]", "fill_data[57]", "fill_data[58]", "fill_data[59]", "fill_data[60]", "fill_data[61]", "fill_data[62]", "fill_data[63]", "walk_data[187]", "walk_data[188]", "walk_data[189]", "walk_data[190]", "walk_data[191]"]
reason = "bits that the cell and walk record formats keep at zero"

[[macro]]
name = "fakeram_256x64"
model = ["macros/model/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, after synthesis"
