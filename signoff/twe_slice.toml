# Walk slice: hardened once, placed eight times in the top
include = "signoff/twe_slice.limits.toml"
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
