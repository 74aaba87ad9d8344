read_db $::env(CHECK_DB)
source flow/tcl/libraries.tcl
source flow/tcl/estimates.tcl
set mode $::env(TIMING_MODE)
read_sdc flow/concealer_$mode.sdc
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
    read_sdc flow/concealer_$mode.sdc
}
estimate_parasitics -placement

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $mode $wns $tns $hold]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
