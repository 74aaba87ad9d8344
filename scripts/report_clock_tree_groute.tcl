# The tree stage estimates clock wires on M5 and cannot see a net that the
# router takes round a macro. A global route of the tree-stage database
# shows such detours within two minutes. On run 020's tree it read the
# routed arrivals 28 ps late on average, with the same spread, so these
# figures are for comparing trees and are not judged.
read_db $::env(CHECK_DB)
set flow_corners {slow SS fast FF}
source flow/tcl/corners.tcl
source flow/tcl/estimates.tcl
source flow/tcl/supplies.tcl
set ::clock_tree_built 1
set concealer_mode func
source flow/concealer.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# As in flow/tcl/7_groute.tcl, without its repairs.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# TREE
source scripts/report_clock_tree.tcl
puts "clock tree: $clock_tree_failures figures over their limits on global-route wires (not judged)"
