read_db $::env(FLOW_BUILD)/05_place.odb
source flow/tcl/libraries.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
read_constraints flow/concealer_func.sdc

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and hung on
# the nearest leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable

# Leaves are the nets below the original clock net, through tree buffers only,
# that drive flop clock pins.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet]]
                }
            }
        } elseif {[string match *DF* $master_name]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {0 0}
}

foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf [tree_leaves $root] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [expr {$best eq "" ? $root : $best}]
}

# TIMING WITH THE TREE
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints flow/concealer_func.sdc
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_constraints

source scripts/report_clock_tree.tcl
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $flow_build/06_cts.odb
