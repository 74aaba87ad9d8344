include = "signoff/concealer.limits.toml"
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

# POWER
# Each bump feeds its 16 um M9 pad at nine points spread over the pad.
[power]
sources.VDD = [
    ["M9", 20.0, 20.0], ["M9", 20.0, 25.0], ["M9", 20.0, 30.0],
    ["M9", 25.0, 20.0], ["M9", 25.0, 25.0], ["M9", 25.0, 30.0],
    ["M9", 30.0, 20.0], ["M9", 30.0, 25.0], ["M9", 30.0, 30.0],
    ["M9", 20.0, 120.0], ["M9", 20.0, 125.0], ["M9", 20.0, 130.0],
    ["M9", 25.0, 120.0], ["M9", 25.0, 125.0], ["M9", 25.0, 130.0],
    ["M9", 30.0, 120.0], ["M9", 30.0, 125.0], ["M9", 30.0, 130.0],
    ["M9", 70.0, 70.0], ["M9", 70.0, 75.0], ["M9", 70.0, 80.0],
    ["M9", 75.0, 70.0], ["M9", 75.0, 75.0], ["M9", 75.0, 80.0],
    ["M9", 80.0, 70.0], ["M9", 80.0, 75.0], ["M9", 80.0, 80.0],
    ["M9", 70.0, 170.0], ["M9", 70.0, 175.0], ["M9", 70.0, 180.0],
    ["M9", 75.0, 170.0], ["M9", 75.0, 175.0], ["M9", 75.0, 180.0],
    ["M9", 80.0, 170.0], ["M9", 80.0, 175.0], ["M9", 80.0, 180.0],
    ["M9", 120.0, 20.0], ["M9", 120.0, 25.0], ["M9", 120.0, 30.0],
    ["M9", 125.0, 20.0], ["M9", 125.0, 25.0], ["M9", 125.0, 30.0],
    ["M9", 130.0, 20.0], ["M9", 130.0, 25.0], ["M9", 130.0, 30.0],
    ["M9", 120.0, 120.0], ["M9", 120.0, 125.0], ["M9", 120.0, 130.0],
    ["M9", 125.0, 120.0], ["M9", 125.0, 125.0], ["M9", 125.0, 130.0],
    ["M9", 130.0, 120.0], ["M9", 130.0, 125.0], ["M9", 130.0, 130.0],
    ["M9", 170.0, 70.0], ["M9", 170.0, 75.0], ["M9", 170.0, 80.0],
    ["M9", 175.0, 70.0], ["M9", 175.0, 75.0], ["M9", 175.0, 80.0],
    ["M9", 180.0, 70.0], ["M9", 180.0, 75.0], ["M9", 180.0, 80.0],
    ["M9", 170.0, 170.0], ["M9", 170.0, 175.0], ["M9", 170.0, 180.0],
    ["M9", 175.0, 170.0], ["M9", 175.0, 175.0], ["M9", 175.0, 180.0],
    ["M9", 180.0, 170.0], ["M9", 180.0, 175.0], ["M9", 180.0, 180.0],
    ["M9", 220.0, 20.0], ["M9", 220.0, 25.0], ["M9", 220.0, 30.0],
    ["M9", 225.0, 20.0], ["M9", 225.0, 25.0], ["M9", 225.0, 30.0],
    ["M9", 230.0, 20.0], ["M9", 230.0, 25.0], ["M9", 230.0, 30.0],
    ["M9", 220.0, 120.0], ["M9", 220.0, 125.0], ["M9", 220.0, 130.0],
    ["M9", 225.0, 120.0], ["M9", 225.0, 125.0], ["M9", 225.0, 130.0],
    ["M9", 230.0, 120.0], ["M9", 230.0, 125.0], ["M9", 230.0, 130.0],
    ["M9", 270.0, 70.0], ["M9", 270.0, 75.0], ["M9", 270.0, 80.0],
    ["M9", 275.0, 70.0], ["M9", 275.0, 75.0], ["M9", 275.0, 80.0],
    ["M9", 270.0, 170.0], ["M9", 270.0, 175.0], ["M9", 270.0, 180.0],
    ["M9", 275.0, 170.0], ["M9", 275.0, 175.0], ["M9", 275.0, 180.0],
]
sources.VSS = [
    ["M9", 20.0, 70.0], ["M9", 20.0, 75.0], ["M9", 20.0, 80.0],
    ["M9", 25.0, 70.0], ["M9", 25.0, 75.0], ["M9", 25.0, 80.0],
    ["M9", 30.0, 70.0], ["M9", 30.0, 75.0], ["M9", 30.0, 80.0],
    ["M9", 20.0, 170.0], ["M9", 20.0, 175.0], ["M9", 20.0, 180.0],
    ["M9", 25.0, 170.0], ["M9", 25.0, 175.0], ["M9", 25.0, 180.0],
    ["M9", 30.0, 170.0], ["M9", 30.0, 175.0], ["M9", 30.0, 180.0],
    ["M9", 70.0, 20.0], ["M9", 70.0, 25.0], ["M9", 70.0, 30.0],
    ["M9", 75.0, 20.0], ["M9", 75.0, 25.0], ["M9", 75.0, 30.0],
    ["M9", 80.0, 20.0], ["M9", 80.0, 25.0], ["M9", 80.0, 30.0],
    ["M9", 70.0, 120.0], ["M9", 70.0, 125.0], ["M9", 70.0, 130.0],
    ["M9", 75.0, 120.0], ["M9", 75.0, 125.0], ["M9", 75.0, 130.0],
    ["M9", 80.0, 120.0], ["M9", 80.0, 125.0], ["M9", 80.0, 130.0],
    ["M9", 120.0, 70.0], ["M9", 120.0, 75.0], ["M9", 120.0, 80.0],
    ["M9", 125.0, 70.0], ["M9", 125.0, 75.0], ["M9", 125.0, 80.0],
    ["M9", 130.0, 70.0], ["M9", 130.0, 75.0], ["M9", 130.0, 80.0],
    ["M9", 120.0, 170.0], ["M9", 120.0, 175.0], ["M9", 120.0, 180.0],
    ["M9", 125.0, 170.0], ["M9", 125.0, 175.0], ["M9", 125.0, 180.0],
    ["M9", 130.0, 170.0], ["M9", 130.0, 175.0], ["M9", 130.0, 180.0],
    ["M9", 170.0, 20.0], ["M9", 170.0, 25.0], ["M9", 170.0, 30.0],
    ["M9", 175.0, 20.0], ["M9", 175.0, 25.0], ["M9", 175.0, 30.0],
    ["M9", 180.0, 20.0], ["M9", 180.0, 25.0], ["M9", 180.0, 30.0],
    ["M9", 170.0, 120.0], ["M9", 170.0, 125.0], ["M9", 170.0, 130.0],
    ["M9", 175.0, 120.0], ["M9", 175.0, 125.0], ["M9", 175.0, 130.0],
    ["M9", 180.0, 120.0], ["M9", 180.0, 125.0], ["M9", 180.0, 130.0],
    ["M9", 220.0, 70.0], ["M9", 220.0, 75.0], ["M9", 220.0, 80.0],
    ["M9", 225.0, 70.0], ["M9", 225.0, 75.0], ["M9", 225.0, 80.0],
    ["M9", 230.0, 70.0], ["M9", 230.0, 75.0], ["M9", 230.0, 80.0],
    ["M9", 220.0, 170.0], ["M9", 220.0, 175.0], ["M9", 220.0, 180.0],
    ["M9", 225.0, 170.0], ["M9", 225.0, 175.0], ["M9", 225.0, 180.0],
    ["M9", 230.0, 170.0], ["M9", 230.0, 175.0], ["M9", 230.0, 180.0],
    ["M9", 270.0, 20.0], ["M9", 270.0, 25.0], ["M9", 270.0, 30.0],
    ["M9", 275.0, 20.0], ["M9", 275.0, 25.0], ["M9", 275.0, 30.0],
    ["M9", 270.0, 120.0], ["M9", 270.0, 125.0], ["M9", 270.0, 130.0],
    ["M9", 275.0, 120.0], ["M9", 275.0, 125.0], ["M9", 275.0, 130.0],
]
