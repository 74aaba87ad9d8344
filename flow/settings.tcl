# FLOORPLAN
# The outline is frozen with the RTL: the core of run 015, which 54%
# utilization at an aspect of 1.5 sized from its scan netlist. Without
# core_size the core is sized from utilization and aspect again.
set utilization 0.54
set aspect 1.5
set core_size {272.538 181.71}
set clearance 14.0
set halo 2.0

# PINS
set pin_sides {
    west  {fill_* desc_* nbr_*}
    east  {out_*}
    south {clk rst_n axi_clk axi_rst_n test_mode scan_en scan_in* scan_out* s_axi_*}
}

# SCAN
set core_chains 16
set register_chains 1

# ROUTING
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_only_layers {M8 M9}

# REPAIR
# Slew and capacitance are repaired with margins, in percent, and setup from
# the tree on to a margin in ps, because the extracted wires of the long
# select nets came out slower than their estimates (run 015: slew up to
# 0.349 ns against 0.32 ns, and setup 20 ps worse than at global route).
set slew_margin 20
set cap_margin 10
set setup_margin 10

# Hold is repaired to 10 ps past zero at both corners, for the difference
# between the flow's parasitics and the extracted ones.
set hold_margin 10

# The ECO on the routed database repairs hold to this margin, in ps, on
# extracted parasitics. Its own route costs the repaired endpoints up to
# 2.3 ps (run 023: blend.accumulator[2].memory.memory/wdata_in[26] repaired
# to 8.0 ps at FF, 5.7 ps routed), so the margin keeps 6 ps after it.
set eco_hold_margin 10
