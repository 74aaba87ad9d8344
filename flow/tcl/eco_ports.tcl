# INPUT HOLD
# The port budgets are set at the register whose clock arrives nearest the
# mean (at_mean_arrival). signoff times each corner alone and takes the
# register nearest the fast corner's mean; the flow loads both corners and
# takes the register nearest both means, which arrives earlier at FF. In
# run 018 the flow read input hold at FF about 10 ps better than signoff:
# fill_data[2] to fill.beat_buffer[0][2] stood at +8.8 ps after the ECO
# (extracted), and signoff read -1.3 ps; every register-to-register path
# signoff read at +9.6 ps or more.
#
# delay_port_holds gives each flop data pin (D or SI) that an input port
# reaches with less than eco_port_hold of hold slack at the fast corner a
# delay buffer of its own, where the pin has at least eco_port_setup of
# setup slack at the slow corner. On run 018's database a BUFx2 took
# fill_data[2] from +8.8 to +16.5 ps in the flow's view, and cost 26 ps of
# its 138 ps of setup slack.
set eco_port_hold 20.0
set eco_port_setup 60.0
set eco_port_master BUFx2_ASAP7_75t_R

proc delay_port_holds {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    # A later timing query frees the path ends, so their pins are read first.
    set endpoints {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach end [find_timing_paths -path_delay min -corner fast -from $port \
                -slack_max $::eco_port_hold -group_path_count 1000 -endpoint_path_count 1] {
            set pin [$end pin]
            dict set endpoints [get_full_name $pin] [list $pin [get_full_name $port] [sta::time_sta_ui [$end slack]]]
        }
    }
    set count 0
    set refused 0
    dict for {name entry} $endpoints {
        lassign $entry pin port hold
        set setup [get_property $pin slack_max]
        if {[get_property $pin lib_pin_name] ni {D SI} || $setup < $::eco_port_setup} {
            incr refused
            puts [format "input hold: %s from %s left as it is (hold %.1f ps, setup %.1f ps)" $name $port $hold $setup]
            continue
        }
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        incr count
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $::eco_port_master \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_port_$count -net_name eco_port_$count
        puts [format "input hold: %s from %s, hold %.1f ps, setup %.1f ps: delay buffer added" $name $port $hold $setup]
    }
    puts "input hold: $count delay buffers, $refused endpoints left as they were"
    return $count
}
