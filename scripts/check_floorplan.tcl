source $::env(FLOW_SETTINGS)
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# TARGETS
# The port table and floorplan rules of the plan.
set required_sides {
    west  {fill_* desc_* nbr_*}
    east  {out_*}
    south {clk rst_n axi_clk axi_rst_n test_mode scan_en scan_in* scan_out* s_axi_*}
}
set required_utilization 0.54
set required_clearance 14.0
set required_halo 2.0
set required_tie_distance 2.0

# SETTINGS
if {abs($utilization - $required_utilization) > 0.005} {
    fail "settings: utilization $utilization, target $required_utilization"
}
if {$clearance < $required_clearance || $halo < $required_halo} {
    fail "settings: macro clearance $clearance um and halo $halo um, targets $required_clearance and $required_halo"
}
if {$core_chains != 16 || $register_chains != 1} {
    fail "settings: $core_chains chains on clk and $register_chains on axi_clk, targets 16 and 1"
}
if {$signal_layers ne {M1 M2 M3 M4 M5 M6 M7} || $supply_only_layers ne {M8 M9}} {
    fail "settings: signal layers $signal_layers, supply layers $supply_only_layers"
}
dict for {side patterns} $required_sides {
    foreach pattern $patterns {
        if {![dict exists $pin_sides $side] || $pattern ni [dict get $pin_sides $side]} {
            fail "settings: $pattern is not on the $side edge"
        }
    }
}

# UTILIZATION
# Standard cells and macros over the core, taps, fill and decaps aside.
set core [$block getCoreArea]
set die [$block getDieArea]
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan" && abs($measured - $required_utilization) > 0.01} {
    fail [format "utilization %.3f, target %.2f" $measured $required_utilization]
} else {
    pass [format "utilization %.3f at %s" $measured $stage]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) > 0.02} {
    fail [format "core aspect %.3f, target 1.5" $ratio]
}

# MACROS
# Macro pins lie on the left edge of the master, so R0 faces west and MY east.
# Flush means less than one row from a core edge.
set edges [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set bottom [um [$box yMin]]
    set right [um [$box xMax]]
    set top [um [$box yMax]]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        fail "$name orientation $orientation"
    }
    lassign $edges core_left core_bottom core_right core_top
    set gaps [list [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] \
                   [expr {$core_right - $right}] [expr {$core_top - $top}]]
    foreach gap $gaps {
        if {$gap < 0 || ($gap > 0.27 && $gap < $required_clearance)} {
            fail [format "%s is %.2f um from a core edge" $name $gap]
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [expr {max([um [$other_box xMin]] - $right, $left - [um [$other_box xMax]])}]
        set gap_y [expr {max([um [$other_box yMin]] - $top, $bottom - [um [$other_box yMax]])}]
        if {max($gap_x, $gap_y) < $required_clearance} {
            fail [format "%s is %.2f um from %s" $name [expr {max($gap_x, $gap_y)}] [$other getName]]
        }
    }

    # pins must face the logic, never a core edge or another macro close by
    if {$orientation eq "R0"} {
        set facing [lindex $gaps 0]
        set probe [list [expr {$left - $required_clearance}] $bottom $left $top]
    } else {
        set facing [lindex $gaps 2]
        set probe [list $right $bottom [expr {$right + $required_clearance}] $top]
    }
    if {$facing < $required_clearance} {
        fail "$name has its pins against a core edge"
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeram_256x64"} {
        # a bank's pins face the engine core, with the other column of its tile beyond
        set partner 0
        foreach other $macros {
            set other_box [$other getBBox]
            if {[[$other getMaster] getName] ne $master_name || $other eq $inst} {
                continue
            }
            set other_x [expr {([um [$other_box xMin]] + [um [$other_box xMax]]) / 2}]
            set same_row [expr {abs([um [$other_box yMin]] - $bottom) < 1.0}]
            set toward [expr {$orientation eq "R0" ? $other_x < $left : $other_x > $right}]
            set opposite [expr {[$other getOrient] ne $orientation}]
            if {$same_row && $toward && $opposite && abs($other_x - ($left + $right) / 2) < 120} {
                set partner 1
            }
        }
        if {!$partner} {
            fail "$name does not face the other bank column of its engine"
        }
    }
    if {$master_name eq "fakeregfile_64x64" && ($orientation ne "R0" || [lindex $gaps 2] > 0.27)} {
        fail "$name is not flush with the east edge facing west"
    }
}
if {[llength $macros] != 13} {
    fail "[llength $macros] macros, expected 13"
} else {
    pass "13 macros: orientation, clearance and pin edges"
}

# HALOS
# No logic cell lies within the halo. Taps, fill and decaps may.
set halo_hits 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        set reach [expr {round($required_halo * $dbu) - 1}]
        if {[$box xMax] > [$macro_box xMin] - $reach && [$box xMin] < [$macro_box xMax] + $reach &&
            [$box yMax] > [$macro_box yMin] - $reach && [$box yMin] < [$macro_box yMax] + $reach} {
            incr halo_hits
        }
    }
}
if {$halo_hits} {
    fail "$halo_hits cells inside a macro halo"
} else {
    pass "macro halos clear"
}

# PINS
set half [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $dbu} {
        set side west
    } elseif {$x >= [$die xMax] - $dbu} {
        set side east
    } elseif {$y <= [$die yMin] + $dbu} {
        set side south
    } else {
        set side north
    }
    set wanted ""
    dict for {required patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $required
            }
        }
    }
    if {$side ne $wanted} {
        fail "$name on the $side edge, wanted $wanted"
        incr misplaced
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name reaches outside the die"
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni $signal_layers} {
        fail "$name on [$layer getName]"
    }
    if {[string match {scan_*} $name] || $name in {test_mode scan_en}} {
        if {$side ne "south" || $x > $half} {
            fail "$name is not in the west half of the south edge"
        }
    }
    if {$name eq "clk" && ($x - [$die xMin] > 10 * $dbu || $side ne "south")} {
        fail "clk is not at the south-west corner"
    }
}
if {!$misplaced} {
    pass "pin sides"
}

# SUPPLY LAYERS
# Routed signal wires above M7 are judged by signoff's routing check, so
# only the pads and pin layers are checked here.
set pads 0
set shapes 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$stage ne "floorplan"} {
            fail "no $name net"
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        if {[string match *_bump_* [$bterm getName]]} {
            incr pads
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                incr shapes
            }
        }
    }
}
if {$stage ne "floorplan" && ($pads == 0 || $shapes == 0)} {
    fail "no M9 bump pads"
} else {
    pass "$pads bump pads, $shapes M9 supply shapes"
}

# SCAN CHAINS
# Each chain is followed from scan_in through SI and QN to scan_out, and
# every flop's clock is traced back through buffers and gates to its pin.
proc clock_root {net} {
    foreach hop {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Repair may put buffers on a chain, so the trace passes through them.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets {*}[buffered_nets [$out getNet]]
                }
            }
        }
    }
    return $nets
}

proc scan_load {net} {
    foreach each [buffered_nets $net] {
        foreach iterm [$each getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

proc reaches {net target} {
    return [expr {$target in [buffered_nets $net]}]
}

if {$stage ne "floorplan"} {
    set chains [expr {$core_chains + $register_chains}]
    set stitched 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set clocks {}
        while {$net ne "NULL" && ![reaches $net $out_net]} {
            set flop [scan_load $net]
            if {$flop eq ""} {
                set net "NULL"
                break
            }
            lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
            set net [[$flop findITerm QN] getNet]
            incr length
        }
        set clocks [lsort -unique $clocks]
        set wanted [expr {$chain < $core_chains ? "clk" : "axi_clk"}]
        if {$net eq "NULL" || $length == 0} {
            fail "chain $chain is broken after $length flops"
        } elseif {$clocks ne [list $wanted]} {
            fail "chain $chain mixes clocks: $clocks"
        } else {
            incr stitched $length
        }
    }
    if {$stitched != $scan_flops} {
        fail "$stitched of $scan_flops scan flops on the chains"
    } else {
        pass "$chains chains hold all $scan_flops scan flops, one clock each"
    }
}

# CLOCK GATE TEST ENABLE
# Every gate, clones and ECO cells included, must open on scan_en alone.
proc source_port {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                return ""
            }
            set next [[$inst findITerm A] getNet]
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set gates 0
set gate_misses 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    set port [expr {$net eq "NULL" ? "" : [source_port $net]}]
    if {$port ne "scan_en"} {
        if {[incr gate_misses] <= 10} {
            puts "  [$inst getName] SE from [expr {$port eq {} ? {no port} : $port}]"
        }
    }
}
if {$gates == 0} {
    fail "no clock gates found"
} elseif {$gate_misses} {
    fail "$gate_misses of $gates clock gates do not take SE from scan_en"
} else {
    pass "$gates clock gates take SE from scan_en"
}

# RELEASE FIELD TIE PAIRS
# Each bit of the ID release field has a tie cell of each value, the two
# side by side from the tree stage on, so that the field can change in metal.
if {$stage eq "routed"} {
    set pairs 0
    for {set bit 0} {$bit < 16} {incr bit} {
        set centres {}
        foreach kind {high low} {
            set inst [$block findInst "registers.release_field\\\[$bit\\\].tie.tie_$kind"]
            if {$inst eq "NULL"} {
                fail "release field bit $bit has no tie_$kind cell"
                continue
            }
            set box [$inst getBBox]
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        if {[llength $centres] != 2} {
            continue
        }
        lassign $centres first second
        set distance [um [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]]
        if {$distance > $required_tie_distance} {
            fail [format "release field bit %d: tie cells %.2f um apart, at most %.1f" $bit $distance $required_tie_distance]
        } else {
            incr pairs
        }
    }
    if {$pairs == 16} {
        pass "16 release field tie pairs, each within $required_tie_distance um"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
