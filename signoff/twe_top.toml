# Subsystem top with the eight walk slices
include = ["signoff/twe_top.limits.toml", "signoff/twe_top.power.toml", "signoff/twe_top.rebuilt.toml", "signoff/twe_top.faults.toml"]
design = "designs/twe_top.json"

[files]
synth = "build/synth/twe_top/twe_top.v"
def = "build/layout/twe_top/6_final.def"
gds = "build/layout/twe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_top_shift.sdc"]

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, after synthesis"

[[allow]]
what = "constant_output"
names = ["req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "bits that the request record format keeps at zero, above the 43-bit key"

# The walk slice, hardened
[[macro]]
name = "twe_slice"
lef = "build/layout/twe_slice/twe_slice.lef"
gds = "build/layout/twe_slice/6_final.gds"
lib = { slow = "build/layout/twe_slice/twe_slice_SS.lib", typical = "build/layout/twe_slice/twe_slice_TT.lib", fast = "build/layout/twe_slice/twe_slice_FF.lib" }
report = "build/signoff/twe_slice/report.json"

# Scan ports carry data only in shift mode, but stay timed in func so that no
# port is left unconstrained
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = ["walk_*", "resp_*", "req_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Crossings between cfg_clk and core_clk: the register port's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_port.core_request"]
reason = "handshake: the request and the acknowledge each reach the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_write", "u_register_port.core_address", "u_register_port.core_write_data"]
to = ["u_register_file.access_write", "u_register_file.access_address", "u_register_file.access_data"]
reason = "access fields change only at the cfg_clk edge at which the port raises the request, and no reset clears them, so they are steady whenever the core captures them on its synchronized request, also after either reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "read data is loaded before the acknowledge rises and held, through a core reset too, until the next read, which starts only after the port has captured it on the synchronized acknowledge"

# Resets assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
modes = ["func"]
reason = "core reset synchronizer, asserted asynchronously and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.reset_out_n"]
modes = ["func"]
reason = "cfg reset synchronizer, asserted asynchronously and released on cfg_clk"
