# Insertion is the rising arrival at each flop's clock pin, from the clock
# port, at every corner that the session has loaded. Skew is the spread of
# those arrivals over the flops of one clock. The limits are on the tree's
# own delay, so they are judged on the nominal arrival: the late arrival with
# the SDC's OCV derate taken off. The derated figures are printed as well.
source flow/tcl/cts_arrivals.tcl
set insertion_limit 350.0
set skew_limit 80.0
set root_delay_limit 30.0
set clock_tree_failures 0

# The late derate, from the common SDC: one factor for cells and nets, which
# a clock path holds only of (it has no macro).
set sdc_file [open flow/concealer.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set late_factors [regexp -all -inline -line {^set_timing_derate -late ([0-9.]+) -(?:cell|net)_delay$} $sdc_text]
if {[llength $late_factors] != 4 || [lindex $late_factors 1] != [lindex $late_factors 3]} {
    error "clock tree: no single late derate for cells and nets in flow/concealer.sdc"
}
set late_derate [lindex $late_factors 1]

set means {}
foreach clock {clk axi_clk} {
    set figures [clock_insertion $clock]
    if {![dict size $figures]} {
        puts "clock tree: $clock reaches no flop through a propagated clock"
        incr clock_tree_failures
        continue
    }
    dict for {corner values} $figures {
        lassign $values flops late_earliest late_mean late_latest slew
        lassign [lmap time [list $late_earliest $late_mean $late_latest] {expr {$time / $late_derate}}] earliest mean latest
        dict set means $clock $corner $mean
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
            incr clock_tree_failures
        }
        puts [format "clock tree: %-7s %-7s flops %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  slew %5.1f ps  %s" \
            $clock $corner $flops $earliest $mean $latest $skew $slew $verdict]
        puts [format "clock tree: %-7s %-7s derated by %.2f: insertion max %6.1f ps  skew %5.1f ps  (not judged)" \
            $clock $corner $late_derate $late_latest [expr {$late_latest - $late_earliest}]]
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

# The SRAM clock pins hang on the register tree and are reported apart,
# nominal as above.
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        set times {}
        dict for {corner time} [late_arrivals $pin] {
            lappend times [format "%s %6.1f" $corner [expr {$time / $late_derate}]]
        }
        puts [format "clock tree: macro %-36s %s ps" [get_full_name $pin] [join $times "  "]]
    }
}
