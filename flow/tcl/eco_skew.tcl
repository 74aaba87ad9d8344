# USEFUL SKEW
# The flow's tree ends on one level of leaf drivers, but a branch behind a
# clock gate still arrives later than a free branch nearby: in run 017 the
# gated blend.beat_c flops were clocked 53 ps after the free blend.write_data
# flops that their paths end on, and those paths missed setup by up to
# 9.8 ps at SS after detailed routing. Sizing and Vt swaps could not recover
# that (the ECO of run 017 left -9.8 ps), and the routed database gives no
# rebuffering.
#
# delay_late_captures takes the flops whose D pin has less than
# eco_skew_setup of setup slack at the slow corner, keeps those whose D and
# SE pins have at least eco_skew_hold of hold slack at the fast corner, whose
# outputs have at least eco_skew_output of setup slack, and whose clock
# arrives early enough for the bounds below (late, derated, at the slow
# corner), and hangs them on a new clock buffer below their leaf driver, one
# buffer for each leaf net. The buffer's delay moves their capture edge later
# at every corner.
#
# The buffer is an RVT BUFx12f, about 28 ps at SS with ten flops. On the
# routed database of run 017 an SLVT one, about 14 ps, took the worst
# endpoint only from -9.8 ps to -0.2 ps, since the leaf driver sped up by
# the load it lost.
set eco_skew_setup 20.0
# After the repair a second pass takes the flops still under eco_skew_retry,
# with the same bounds, since one buffer gave fill.holding only 15.5 ps of
# its 15.8 ps miss in run 020 and sizing could not recover the rest.
set eco_skew_retry 5.0
set eco_skew_hold 30.0
set eco_skew_output 100.0
set eco_skew_master BUFx12f_ASAP7_75t_R

# The scan input of a delayed flop is reached from the chain's previous flop
# through a short wire. Run 023 admitted flops by their D pin alone, and the
# ECO then read their SI hold at 8.0 to 11.5 ps at the fast corner, above
# the hold repair's margin, while the routed block gave 3.7 to 7.1 ps: the
# ECO read the delayed clock 5 to 7 ps early (matcher1.left_ring_2[5] at
# 329.0 ps against 335.9 ps routed, slow corner), on a clock net that had no
# extracted parasitics yet. An SI pin under eco_skew_hold therefore gets a
# delay buffer of its own before the flop is delayed. The buffer lies on the
# scan path only, which has the 10 ns shift period.
set eco_scan_hold_master BUFx2_ASAP7_75t_R

# A buffer adds at most about eco_skew_delay. A flop takes one only while its
# clock, so delayed, stays eco_tree_margin inside the tree's own limits of
# insertion and skew (scripts/report_clock_tree.tcl), taken from the
# earliest flop. A fixed bound of 335 ps served run 020's tree, whose
# latest flop stood at 362 ps. Run 022's tree ends earlier, and its first
# ECO gave buffers to flops clocked at up to 325.8 ps, past the 320 ps that
# its earliest flop (264.0 ps) allows.
set eco_skew_delay 28.0
set eco_insertion_limit 350.0
set eco_tree_skew_limit 80.0
set eco_tree_margin 5.0

# A register on a port path must stay within 5% of the period of the mean
# clock arrival (sign-off's port skew), so it takes a buffer only while its
# clock stays eco_port_skew_margin inside that bound with eco_skew_delay
# added. In run 022 the first ECO gave buffers to 24 fill.beat_buffer flops
# clocked at up to 325.8 ps, against a mean of 304.1 ps.
set eco_port_skew_margin 8.0

proc late_derate {} {
    set channel [open flow/concealer.sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $text -> factor]} {
        error "useful skew: no late cell derate in flow/concealer.sdc"
    }
    return $factor
}

# {earliest mean} late arrival at the slow corner: the earliest over the
# flops of clk, the mean over every clk register, macros and gates too, as
# sign-off takes it for port skew.
proc clock_arrivals {} {
    set earliest {}
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]
                && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    if {!$count || $earliest eq ""} {
        error "useful skew: no clk flop has a clock arrival"
    }
    return [list $earliest [expr {$sum / $count}]]
}

proc on_port_path {sta_inst} {
    set name [get_full_name $sta_inst]
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {D SI SE}} {
            if {[llength [find_timing_paths -path_delay max -from [all_inputs] -to $pin -group_path_count 1]]} {
                return 1
            }
        }
    }
    if {[llength [find_timing_paths -path_delay max -from $sta_inst -to [all_outputs] -group_path_count 1]]} {
        return 1
    }
    return 0
}

proc instance_pin {sta_inst port} {
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "useful skew: [get_full_name $sta_inst] has no pin $port"
}

proc delay_late_captures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $::eco_skew_setup \
        -group_path_count 10000 -endpoint_path_count 1]
    # A later timing query frees the path ends, so their pins and slacks
    # are read first.
    set endpoints {}
    foreach end $ends {
        lappend endpoints [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    set derate [late_derate]
    lassign [clock_arrivals] earliest mean
    set period [get_property [get_clocks clk] period]
    set port_latest [expr {$mean + 0.05 * $period - $::eco_port_skew_margin - $::eco_skew_delay}]
    set tree_latest [expr {$derate * (min($::eco_insertion_limit, $earliest / $derate + $::eco_tree_skew_limit) \
        - $::eco_tree_margin) - $::eco_skew_delay}]
    puts [format "useful skew: flops clocked by %.1f ps, and registers on port paths by %.1f ps, may take a buffer" \
        $tree_latest $port_latest]
    set groups {}
    set scan_delays {}
    set refused 0
    foreach endpoint $endpoints {
        lassign $endpoint pin slack
        set sta_inst [$pin instance]
        if {[get_property $pin lib_pin_name] ne "D"} {
            incr refused
            puts "useful skew: [get_full_name $pin] is not a flop's D pin, left as it is"
            continue
        }
        set inst_name [get_full_name $sta_inst]
        set inst [sta::sta_to_db_inst $sta_inst]
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            error "useful skew: $inst_name has no clock pin on a net"
        }
        set clock_net [$clock_iterm getNet]
        if {[$clock_net getSigType] ne "CLOCK"} {
            error "useful skew: $inst_name is clocked by [$clock_net getName], not a clock net"
        }
        set hold [get_property $pin slack_min]
        set scan_pin {}
        foreach other [get_pins -of_objects $sta_inst] {
            switch [get_property $other lib_pin_name] {
                SE {
                    set hold [expr {min($hold, [get_property $other slack_min])}]
                }
                SI {
                    set scan_pin $other
                }
            }
        }
        set output_slack {}
        foreach other [get_pins -of_objects $sta_inst] {
            if {[get_property $other direction] eq "output"} {
                lappend output_slack [get_property $other slack_max]
            }
        }
        if {![llength $output_slack]} {
            error "useful skew: $inst_name drives nothing"
        }
        set output_slack [tcl::mathfunc::min {*}$output_slack]
        set clock_pin [instance_pin $sta_inst CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$hold < $::eco_skew_hold || $output_slack < $::eco_skew_output || $arrival > $tree_latest} {
            incr refused
            puts [format "useful skew: %s left as it is (hold %.1f ps, output setup %.1f ps, clock %.1f ps)" \
                $inst_name $hold $output_slack $arrival]
            continue
        }
        if {$arrival > $port_latest && [on_port_path $sta_inst]} {
            incr refused
            puts [format "useful skew: %s left as it is (a port register clocked at %.1f ps, after %.1f ps)" \
                $inst_name $arrival $port_latest]
            continue
        }
        if {$scan_pin ne "" && [get_property $scan_pin slack_min] < $::eco_skew_hold} {
            lappend scan_delays $scan_pin
            puts [format "useful skew: %s scan input hold %.1f ps, delay buffer added" \
                $inst_name [get_property $scan_pin slack_min]]
        }
        dict lappend groups [$clock_net getName] [list $inst $clock_pin]
        puts [format "useful skew: %s setup %.1f ps, hold %.1f ps, output setup %.1f ps, clock %.1f ps" \
            $inst_name $slack $hold $output_slack $arrival]
    }
    set count 0
    foreach pin $scan_delays {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm SI]
        lassign [$iterm getAvgXY] found x y
        incr count
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $::eco_scan_hold_master \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_scan_$count -net_name eco_scan_$count
    }
    set count 0
    dict for {net_name insts} $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $insts {
            lassign $member inst clock_pin
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins $clock_pin
        }
        set x [expr {double($sum_x) / [llength $insts] / $dbu}]
        set y [expr {double($sum_y) / [llength $insts] / $dbu}]
        incr count
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $::eco_skew_master \
            -location [list $x $y] -buffer_name eco_skew_$count -net_name eco_skew_$count
        # insert_buffer may add a number to the names given, so the buffer is
        # found as the new driver of the flops' clock pins.
        set new_net [[[lindex $insts 0 0] findITerm CLK] getNet]
        set driver [$new_net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::eco_skew_master
                || ![string match eco_skew_* [[$driver getInst] getName]]} {
            error "useful skew: the flops on $net_name got no new buffer"
        }
        set buffer [$driver getInst]
        $new_net setSigType CLOCK
        puts [format "useful skew: %s on %s drives %d flops, at (%.2f, %.2f) um" \
            [$buffer getName] $net_name [llength $insts] $x $y]
    }
    puts "useful skew: $count buffers, [llength $scan_delays] scan input delays, $refused endpoints left as they were"
    return $count
}
