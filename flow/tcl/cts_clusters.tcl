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

# Sinks are cut into parts of equal count, across the longer side first.
proc split_evenly {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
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
