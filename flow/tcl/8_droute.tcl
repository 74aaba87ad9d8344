read_db $::env(FLOW_BUILD)/07_groute.odb
set flow_build $::env(FLOW_BUILD)
source $::env(FLOW_SETTINGS)

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $flow_build/08_route_drc.rpt \
    -output_maze $flow_build/08_maze.log \
    -droute_end_iter 64 \
    -verbose 1

# CHECKS
# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing to judge.
check_antennas -report_file $flow_build/08_antennas.rpt
if {![design_is_routed]} {
    error "detailed routing left unrouted nets"
}

write_db $flow_build/08_route.odb
