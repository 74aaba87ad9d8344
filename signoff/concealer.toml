include = ["signoff/concealer.limits.toml", "signoff/concealer.power.toml"]
design = "design.json"

# The flow's build folder; another build is judged with -D flow=FOLDER.
# Release 1.4 is the functional ECO in its 1.4 folder, on release 1.3's
# final database.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1.4/01_synth.v"
odb = "$flow/1.4/09_final.odb"
gds = "$flow/1.4/concealer.gds"

# RELEASE 1.3 LAYOUT
# The ECO gives the sent-trailer register of block control an inverter of
# block_sent in place of the NOR2 with the register reset, and moves
# release field bits 0 to 2 to their other tie cell, which changes the
# read-data registers of those bits. New cells, fillers and decaps are not
# changes here.
[frozen]
start = "$flow/09_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
    "control.sent_seen",
    "_189522_",
    "registers.read_data[0]",
    "registers.read_data[1]",
    "registers.read_data[2]",
]
reason = "the functional ECO of release 1.4 changes the sent-trailer register's input and the release field's tie connections"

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

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["desc_data[60]", "desc_data[61]"]
reason = "descriptor bits 61:60 are reserved, sent as 0 and ignored (interface specification, descriptor bit map)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are whole 32-bit words: the byte offset within a word and the write strobes are ignored (interface specification, registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field lies above bit 15, so write data bits 31:16 are ignored (interface specification, register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, registers)"

# HAND-OFF VIEWS
# views/ holds what `make flow-views` writes, for the SoC top.
[[rebuilt]]
committed = "views/concealer.lef"
built = "$flow/1.4/views/concealer.lef"

[[rebuilt]]
committed = "views/concealer_*.lib"
built = "$flow/1.4/views/concealer_*.lib"

[[rebuilt]]
committed = "views/concealer_*.sdc"
built = "$flow/1.4/views/concealer_*.sdc"
