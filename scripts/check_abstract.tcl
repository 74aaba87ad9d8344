source $::env(FLOW_SETTINGS)
set abstract $::env(ABSTRACT)
set netlist $::env(NETLIST)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# TARGETS
# Pin layers of the plan's floorplan and the package's bump grid.
set required_layers {west M4 east M4 south M5}
set bump_pitch 50.0
set bump_offset 25.0
set pad_size 16.0

# NETLIST PORTS
# The port declarations come before the first wire or cell of the module.
set ports {}
set channel [open $netlist]
set in_module 0
while {[gets $channel line] >= 0} {
    if {[regexp {^module concealer\M} $line]} {
        set in_module 1
    } elseif {!$in_module || [string trim $line] eq ""} {
        continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[dict size $ports]} {
        break
    }
}
close $channel
if {![dict size $ports]} {
    puts "FAIL no port declarations of concealer in $netlist"
    exit 1
}

# TOP DIE
# The abstract is placed as a macro in an empty top die, away from the
# origin, so that every position below goes through the placement.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster concealer]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL no macro concealer in $abstract"
    exit 1
}
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip top]
$top setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 200 * $dbu}] [expr {[$master getHeight] + 200 * $dbu}]]
set inst [odb::dbInst_create $top $master block]
$inst setOrigin [expr {100 * $dbu}] [expr {100 * $dbu}]
$inst setPlacementStatus FIRM
set outline [$inst getBBox]
lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right upper
puts [format "abstract: %.3f x %.3f um placed at (100, 100) in the top die" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Shapes of a pin in top coordinates, as {layer x1 y1 x2 y2}.
proc placed_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] + $::left}] [expr {[$box yMin] + $::bottom}] \
                [expr {[$box xMax] + $::left}] [expr {[$box yMax] + $::bottom}]]
        }
    }
    return $shapes
}

# SIGNAL PINS
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $mterm
    } else {
        dict set signal_pins [$mterm getName] $mterm
    }
}
set missing [lmap name [dict keys $ports] {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $signal_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
foreach name $missing {
    fail "port $name of the netlist has no pin in the abstract"
}
foreach name $extra {
    fail "pin $name of the abstract is no port of the netlist"
}
if {![llength $missing] && ![llength $extra]} {
    pass "[dict size $signal_pins] signal pins, the netlist's [dict size $ports] ports by name"
}

set half [expr {($left + $right) / 2}]
set misplaced 0
dict for {name mterm} $signal_pins {
    if {![dict exists $ports $name]} {
        continue
    }
    set direction [dict get $ports $name]
    set written [string tolower [$mterm getIoType]]
    if {$written ne $direction} {
        fail "$name is $written in the abstract, $direction in the netlist"
        incr misplaced
    }
    set shapes [placed_shapes $mterm]
    if {[llength $shapes] != 1} {
        fail "$name has [llength $shapes] shapes"
        incr misplaced
        continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set sides {}
    if {$x1 == $left} { lappend sides west }
    if {$x2 == $right} { lappend sides east }
    if {$y1 == $bottom} { lappend sides south }
    if {$y2 == $upper} { lappend sides north }
    set wanted ""
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$sides ne [list $wanted]} {
        fail "$name touches the edges {$sides}, wanted $wanted"
        incr misplaced
        continue
    }
    if {$layer ne [dict get $required_layers $wanted] || $layer ni $signal_layers} {
        fail "$name on $layer, wanted [dict get $required_layers $wanted] on the $wanted edge"
        incr misplaced
    }
    if {[string match {scan_*} $name] || $name in {test_mode scan_en}} {
        if {$x2 > $half} {
            fail "$name is not in the west half of the south edge"
            incr misplaced
        }
    }
    if {$name eq "clk" && [um [expr {$x1 - $left}]] > 10.0} {
        fail "clk is not at the south-west corner"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "every signal pin on its edge and layer: west and east on M4, south on M5"
}

# BUMP PADS
# Every bump of the grid over the die is a supply pin of its own on M9, VDD
# where i + j is even. A pad that the core edge cuts back still overlaps the
# 16 um square under its bump.
set expected {}
for {set i 0} {$bump_offset + $bump_pitch * $i < [um [$master getWidth]]} {incr i} {
    for {set j 0} {$bump_offset + $bump_pitch * $j < [um [$master getHeight]]} {incr j} {
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        dict set expected ${net}_bump_${i}_${j} [list $net $i $j]
    }
}
set pads 0
set found {}
foreach mterm $supply_pins {
    set name [$mterm getName]
    if {![dict exists $expected $name]} {
        fail "supply pin $name is no bump of the grid"
        continue
    }
    lassign [dict get $expected $name] net i j
    dict set found $name 1
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    if {[$mterm getSigType] ne $use} {
        fail "$name is [$mterm getSigType], wanted $use"
        continue
    }
    set x [expr {$left + round(($bump_offset + $bump_pitch * $i) * $dbu)}]
    set y [expr {$bottom + round(($bump_offset + $bump_pitch * $j) * $dbu)}]
    set reach [expr {round($pad_size / 2 * $dbu)}]
    set good 1
    set shapes [placed_shapes $mterm]
    if {![llength $shapes]} {
        set good 0
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne "M9" || $x2 <= $x - $reach || $x1 >= $x + $reach || $y2 <= $y - $reach || $y1 >= $y + $reach} {
            set good 0
        }
    }
    if {$good} {
        incr pads
    } else {
        fail "$name is not an M9 pad under its bump at ([expr {$bump_offset + $bump_pitch * $i}], [expr {$bump_offset + $bump_pitch * $j}])"
    }
}
dict for {name place} $expected {
    if {![dict exists $found $name]} {
        fail "bump $name has no pin"
    }
}
if {$pads == [dict size $expected]} {
    pass "all [dict size $expected] bumps of the grid are M9 supply pins, VDD and VSS alternating"
}

# OBSTRUCTIONS
# M1 to M9 are covered up to every pin, which stays clear by at most the
# allowance below, and no obstruction touches a pin.
set allowance [expr {round(0.1 * $dbu)}]

# Area of the union of rectangles, by vertical slabs.
proc union_area {rectangles} {
    set cuts {}
    foreach rectangle $rectangles {
        lappend cuts [lindex $rectangle 0] [lindex $rectangle 2]
    }
    set area 0.0
    set cuts [lsort -integer -unique $cuts]
    foreach x1 [lrange $cuts 0 end-1] x2 [lrange $cuts 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            lassign $rectangle a b c d
            if {$a <= $x1 && $c >= $x2} {
                lappend spans [list $b $d]
            }
        }
        set top -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $top)}]
            if {$high > $low} {
                set area [expr {$area + double($high - $low) * ($x2 - $x1)}]
                set top $high
            }
        }
    }
    return $area
}

set obstructions {}
set clearances {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] + $left}] [expr {[$box yMin] + $bottom}] [expr {[$box xMax] + $left}] [expr {[$box yMax] + $bottom}]]
}
set pin_boxes {}
foreach mterm [$master getMTerms] {
    set shapes [placed_shapes $mterm]
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
        set on_layer [lmap shape $shapes {expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 4] : [continue]}}]
        foreach shape $on_layer {
            dict lappend pin_boxes $layer [list $shape [$mterm getName]]
        }
        set x1 [tcl::mathfunc::min {*}[lmap shape $on_layer {lindex $shape 0}]]
        set y1 [tcl::mathfunc::min {*}[lmap shape $on_layer {lindex $shape 1}]]
        set x2 [tcl::mathfunc::max {*}[lmap shape $on_layer {lindex $shape 2}]]
        set y2 [tcl::mathfunc::max {*}[lmap shape $on_layer {lindex $shape 3}]]
        dict lappend clearances $layer [list [expr {max($left, $x1 - $allowance)}] [expr {max($bottom, $y1 - $allowance)}] \
            [expr {min($right, $x2 + $allowance)}] [expr {min($upper, $y2 + $allowance)}]]
    }
}
set outline_area [expr {double($right - $left) * ($upper - $bottom)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    if {![llength $boxes]} {
        fail "no obstruction on $layer"
        continue
    }
    set outside 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $upper} {
            set outside 1
        }
    }
    if {$outside} {
        fail "an obstruction on $layer reaches outside the block"
    }
    set touched {}
    if {[dict exists $pin_boxes $layer]} {
        foreach entry [dict get $pin_boxes $layer] {
            lassign $entry shape name
            lassign $shape px1 py1 px2 py2
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                    lappend touched $name
                    break
                }
            }
        }
    }
    set touched [lsort -unique $touched]
    if {[llength $touched]} {
        fail "obstruction on $layer over [llength $touched] pins, such as [lindex $touched 0]"
    }
    set open [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
    set covered [union_area [concat $boxes $open]]
    set gap [expr {($outline_area - $covered) / $dbu / $dbu}]
    set share [expr {[union_area $boxes] / $outline_area}]
    if {$gap > 1e-6} {
        fail [format "%s leaves %.4f um2 open away from the pins" $layer $gap]
    } elseif {!$outside && ![llength $touched] && ![llength $open]} {
        pass "$layer obstructed over the whole block"
    } elseif {!$outside && ![llength $touched]} {
        pass [format "%s obstructed over %.2f%% of the block, open at its %d pins only" $layer [expr {100 * $share}] [llength $open]]
    }
}

if {$failures} {
    puts "check_abstract: $failures failures"
    exit 1
}
puts "check_abstract: passed"
