include = ["signoff/concealer.limits.toml", "signoff/concealer.power.toml"]
design = "design.json"

# The flow's build folder; another build is judged with -D flow=FOLDER.
# Release 1.2 is the functional ECO in its 1.2 folder, on release 1.1's
# final database.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1.2/01_synth.v"
odb = "$flow/1.2/09_final.odb"
gds = "$flow/1.2/concealer.gds"

# RELEASE 1.1 LAYOUT
# The ECO gives the read-data registers that ID sets (its release field and
# the ones of the block code 0xC0CE) new fan-in cones from the 1.2 synthesis
# and removes the gates of the old cones that lost every load. The removed
# gates are the ones that flow/tcl/11_eco.tcl lists in 11_eco_removed.txt of
# the 1.2 build. New cells, fillers and decaps are not changes here.
[frozen]
start = "$flow/09_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
    # read-data registers with new cones
    "registers.read_data[0]", "registers.read_data[1]", "registers.read_data[2]", "registers.read_data[3]",
    "registers.read_data[4]", "registers.read_data[5]", "registers.read_data[6]", "registers.read_data[7]",
    "registers.read_data[8]", "registers.read_data[9]", "registers.read_data[10]", "registers.read_data[11]",
    "registers.read_data[12]", "registers.read_data[13]", "registers.read_data[14]", "registers.read_data[15]",
    "registers.read_data[17]", "registers.read_data[18]", "registers.read_data[19]", "registers.read_data[22]",
    "registers.read_data[23]", "registers.read_data[30]", "registers.read_data[31]",
    # gates of the old cones, removed
    "_173949_", "_173950_", "_173975_", "_173976_", "_173977_", "_173978_", "_173979_",
    "_173980_", "_173989_", "_173990_", "_173991_", "_173992_", "_173993_", "_173994_",
    "_173995_", "_173996_", "_173997_", "_174001_", "_174004_", "_174006_", "_174007_",
    "_174008_", "_174009_", "_174010_", "_174011_", "_174012_", "_174013_", "_174014_",
    "_174015_", "_174016_", "_174017_", "_174018_", "_174019_", "_174020_", "_174021_",
    "_174022_", "_174023_", "_174024_", "_174025_", "_174026_", "_174027_", "_174028_",
    "_174029_", "_174030_", "_174031_", "_174032_", "_174033_", "_174034_", "_174035_",
    "_174036_", "_174037_", "_174038_", "_174039_", "_174040_", "_174041_", "_174042_",
    "_174043_", "_174044_", "_174045_", "_174046_", "_174047_", "_174048_", "_174049_",
    "_174050_", "_174051_", "_174052_", "_174053_", "_174054_", "_174055_", "_174056_",
    "_174058_", "_174059_", "_174060_", "_174061_", "_174062_", "_174063_", "_174064_",
    "_174065_", "_174066_", "_174067_", "_174068_", "_174069_", "_174070_", "_189396_",
    "_189398_", "place11445", "hold24387", "hold24388", "hold24389", "hold24390", "hold24407",
    "hold24557",
]
reason = "release 1.2 adds the identification register by a functional ECO on release 1.1's layout: the read-data registers that ID sets take new fan-in cones, whose dead gates in the old cones are removed"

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
built = "$flow/1.2/views/concealer.lef"

[[rebuilt]]
committed = "views/concealer_*.lib"
built = "$flow/1.2/views/concealer_*.lib"

[[rebuilt]]
committed = "views/concealer_*.sdc"
built = "$flow/1.2/views/concealer_*.sdc"
