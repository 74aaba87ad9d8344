kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000
related_clocks = [["clk", "axi_clk"]]   # one source, axi_clk at half rate with aligned edges

[limits]
ir_drop_pct = 2.4               # 3% of 0.7 V at 1.25x peak power; static drop scales with current, 3 / 1.25

[timing]

# CLOCKS AT SPEED
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.8418              # 1.188 GHz is 841.75 ps
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.6836              # 594 MHz is 1683.5 ps, same source as clk
uncertainty_ns = [0.008, 0.025]

# SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# CORE STREAM PORTS
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# FILL PORT
[[timing.port]]
name = "fill_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.46]         # the memory fabric is far
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# REGISTER PORT
[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PORTS IN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]           # a fifth of the 10 ns shift period
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"         # package bumps land on M9

# MACRO POWER
[power.macro_mw]                # estimates, since the macros have no power model
fakeram_256x64 = 2.5
fakeregfile_64x64 = 1.0
fakeram7_64x28 = 1.0

# RATE
[[goal]]
figure = "block_lane_cycles"
value = "bench_block_cycles * bench_lanes"
max = 4096                      # 512 cycles a block at eight lanes, in proportion at other counts

# DIE OUTLINE
[[goal]]
figure = "die_area_um2"
min = 51503
max = 51505                     # 276.86 x 186.03 um, 3:2 at 54% utilization of the frozen RTL's scan netlist
