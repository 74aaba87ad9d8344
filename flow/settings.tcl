# FLOORPLAN
set utilization 0.54
set aspect 1.5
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
# Hold is repaired to 10 ps past zero at both corners, for the difference
# between the flow's parasitics and the extracted ones.
set hold_margin 10

# The ECO on the routed database repairs hold to this margin, in ps, on
# extracted parasitics.
set eco_hold_margin 8
