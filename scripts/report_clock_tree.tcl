# Insertion is the late rising arrival at each flop's clock pin, from the
# clock port, at every corner that the session has loaded. Skew is the spread
# of those arrivals over the flops of one clock.
source flow/tcl/cts_arrivals.tcl
set insertion_limit 350.0
set skew_limit 80.0
set root_delay_limit 30.0
set clock_tree_failures 0

set means {}
foreach clock {clk axi_clk} {
    set figures [clock_insertion $clock]
    if {![dict size $figures]} {
        puts "clock tree: $clock reaches no flop through a propagated clock"
        incr clock_tree_failures
        continue
    }
    dict for {corner values} $figures {
        lassign $values flops earliest mean latest slew
        dict set means $clock $corner $mean
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
            incr clock_tree_failures
        }
        puts [format "clock tree: %-7s %-7s flops %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  slew %5.1f ps  %s" \
            $clock $corner $flops $earliest $mean $latest $skew $slew $verdict]
    }
}

# axi_clk's root delay is matched to the mean clk insertion.
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
    dict for {corner mean} [dict get $means clk] {
        if {![dict exists $means axi_clk $corner]} {
            continue
        }
        set offset [expr {[dict get $means axi_clk $corner] - $mean}]
        set verdict [expr {abs($offset) <= $root_delay_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
            incr clock_tree_failures
        }
        puts [format "clock tree: axi_clk mean against clk at %-7s %+6.1f ps  %s" $corner $offset $verdict]
    }
}

# The SRAM clock pins hang on the register tree and are reported apart.
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        set times {}
        dict for {corner time} [late_arrivals $pin] {
            lappend times [format "%s %6.1f" $corner $time]
        }
        puts [format "clock tree: macro %-36s %s ps" [get_full_name $pin] [join $times "  "]]
    }
}
