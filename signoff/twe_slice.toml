# Walk slice: hardened once, placed eight times in the top
include = ["signoff/twe_slice.limits.toml", "signoff/twe_slice.rebuilt.toml"]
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

# Every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Slice port budgets, one set for every instance in R0 and MX: the top drives each
# input from a station beside the slice and captures each output in one, so the
# outside gets 45% of the period in both directions
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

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
