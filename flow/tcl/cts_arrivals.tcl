# Late rising arrival at a clock pin for each loaded corner, in ps.
proc late_arrivals {pin} {
    set arrivals {}
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $arrivals $corner] || $time > [dict get $arrivals $corner]} {
                dict set arrivals $corner $time
            }
        }
    }
    $paths finish
    return $arrivals
}

# Clock pins of the flops of one clock, without SRAMs and clock gates.
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# {corner {flops min mean max slew}} for one clock.
proc clock_insertion {clock} {
    set arrivals {}
    set slews {}
    foreach pin [flop_clock_pins $clock] {
        dict for {corner time} [late_arrivals $pin] {
            dict lappend arrivals $corner $time
        }
        set vertex [lindex [$pin vertices] 0]
        foreach corner [sta::scenes] {
            dict lappend slews $corner [$vertex slew_scenes_string rise [list $corner] max 0 3]
        }
    }
    set figures {}
    dict for {corner times} $arrivals {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set slew [tcl::mathfunc::max {*}[dict get $slews $corner]]
        dict set figures $corner [list [llength $times] [lindex $times 0] $mean [lindex $times end] $slew]
    }
    return $figures
}
