read_db $::env(FLOW_BUILD)/06_cts.odb
source flow/tcl/corners.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints flow/concealer_flow.sdc
source $::env(FLOW_SETTINGS)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 carries most pin access in ASAP7 rows, so it keeps half its tracks free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_build/07_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/07_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/07_congestion_timing.rpt

# FILL
# Decaps and fillers go in before detailed routing, so that the router sees them.
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constraints
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "groute: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
# STA's fanout check crashed (signal 11 in CheckFanouts) on a routed database
# once set_max_fanout was set, so fanout is left to repair_design.
report_check_types -max_slew -max_capacitance -violators

write_db $flow_build/07_groute.odb
