read_db $::env(CHECK_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# CORNERS
set flow_corners {slow SS typical TT fast FF}
source flow/tcl/corners.tcl

# PARASITICS
# OpenRCX keeps what it extracts to itself: the timer sees it only through
# SPEF, read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $::env(FLOW_BUILD) clock_tree_routed.spef]
write_spef $spef
foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $spef
}

# TREE
set ::clock_tree_built 1
set concealer_mode func
source flow/concealer.sdc
set_propagated_clock [all_clocks]
source scripts/report_clock_tree.tcl
if {$clock_tree_failures} {
    puts "clock tree: $clock_tree_failures figures over their limits"
    exit 1
}
