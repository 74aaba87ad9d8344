read_db $::env(FLOW_BUILD)/08_eco.odb
source flow/tcl/corners.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints flow/concealer_flow.sdc

# CHECKS
global_connect
check_placement -verbose
check_supply_pins
if {![design_is_routed]} {
    error "the routed database has unrouted nets"
}

# OUTPUTS
write_db $flow_build/09_final.odb
write_def $flow_build/09_final.def
write_verilog $flow_build/09_final.v
write_verilog -include_pwr_gnd $flow_build/09_final_pg.v

