include = ["signoff/concealer.limits.toml", "signoff/concealer.power.toml"]
design = "design.json"

[files]
synth = "build/flow/01_synth.v"
odb = "build/flow/09_final.odb"
gds = "build/flow/concealer.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/concealer_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/concealer_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/concealer_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode forces both synchronized resets inactive, so the reset pins reach no scan flop"
