# Sinks are {x y iterm} lists, in database units.
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    return $sinks
}

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    return [list $x $y]
}

# MACRO WALLS
# A clock net that joins sinks on both sides of a macro must go round it or
# cross its strap grid, and the placement estimate sees neither: in run 020
# such nets routed up to four times slower than estimated (a 10 ps wire
# became 43 ps, around banks0.banks[0]). So a set of sinks that a macro
# divides is cut at that macro. A macro divides a set along an axis when
# sinks lie beyond both its ends on that axis, and at least half of those
# lie within its span (with the halo) across it. Of the macros that divide
# a set, the one that leaves the larger smaller side is taken, provided that
# side holds half a part's worth of sinks or more. Returns {axis count}: the
# axis, and how many sinks lie before the macro's centre on it.
proc wall_cut {sinks parts} {
    if {![info exists ::clock_walls]} {
        set ::clock_walls {}
        set block [ord::get_db_block]
        set margin [expr {round($::halo * [$block getDbUnitsPerMicron])}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::clock_walls [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    set count [llength $sinks]
    set least [expr {max(1.0, $count / (2.0 * $parts))}]
    set best {}
    set best_side 0
    foreach wall $::clock_walls {
        foreach axis {0 1} {
            set cross [expr {1 - $axis}]
            set low [lindex $wall $axis]
            set high [lindex $wall [expr {$axis + 2}]]
            set band_low [lindex $wall $cross]
            set band_high [lindex $wall [expr {$cross + 2}]]
            set centre [expr {($low + $high) / 2.0}]
            set before 0
            set low_count 0
            set high_count 0
            set within 0
            foreach sink $sinks {
                set at [lindex $sink $axis]
                if {$at < $centre} {
                    incr before
                }
                if {$at < $low} {
                    incr low_count
                } elseif {$at > $high} {
                    incr high_count
                } else {
                    continue
                }
                set across [lindex $sink $cross]
                if {$across >= $band_low && $across <= $band_high} {
                    incr within
                }
            }
            if {!$low_count || !$high_count || $within < 0.5 * ($low_count + $high_count)} {
                continue
            }
            set side [expr {min($before, $count - $before)}]
            if {$side >= $least && $side > $best_side} {
                set best_side $side
                set best [list $axis $before]
            }
        }
    }
    return $best
}

# Sinks are cut into parts of equal count, across the longer side first,
# unless a macro divides them: then they are cut at the macro, and the parts
# are shared between the two sides by their counts.
proc split_evenly {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set wall [wall_cut $sinks $parts]
    if {[llength $wall]} {
        lassign $wall axis cut
        set sorted [lsort -integer -index $axis $sinks]
        set first_parts [expr {max(1, min($parts - 1, round($parts * double($cut) / [llength $sinks])))}]
        return [concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                       [split_evenly [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round([llength $sinks] * double($first_parts) / $parts)}]
    return [concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [split_evenly [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Clusters of at most size sinks, each no wider than span um (half
# perimeter) unless that would leave fewer than least sinks in one.
proc clusters_of {sinks size span least} {
    set parts [expr {max(1, int(ceil([llength $sinks] / double($size))))}]
    set clusters {}
    set pending [split_evenly $sinks $parts]
    while {[llength $pending]} {
        set pending [lassign $pending cluster]
        if {[llength $cluster] >= 2 * $least && [span_of $cluster] > $span} {
            lappend pending {*}[split_evenly $cluster 2]
        } else {
            lappend clusters $cluster
        }
    }
    return $clusters
}

# The parasitic estimate gives the clock wire RC only to nets of type CLOCK,
# and synthesis leaves gated clock nets as SIGNAL, so every net that a sink
# moves to is marked.
proc move_sinks {sinks net} {
    $net setSigType CLOCK
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# A buffer on input, at the centre of the sinks that it will drive. Its
# output net takes its name with _out, since an instance and a net of one
# name are illegal in the written Verilog.
proc add_buffer {master name input sinks} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_centred $buffer {*}[centre_of $sinks]
    return $output
}
