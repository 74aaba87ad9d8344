# Insertion is the late rising arrival at each flop's clock pin. Skew is the
# spread of those arrivals over the flops of one clock.
set insertion_limit 350.0
set skew_limit 80.0
set clock_tree_failures 0

foreach clock {clk axi_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        puts "clock tree: $clock reaches no flop"
        incr clock_tree_failures
        continue
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
        incr clock_tree_failures
    }
    puts [format "clock tree: %-8s flops %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  %s" \
        $clock [llength $arrivals] $earliest $mean $latest $skew $verdict]
}

# The SRAM clock pins hang on the register tree and are reported apart.
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        puts [format "clock tree: macro %-50s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}
