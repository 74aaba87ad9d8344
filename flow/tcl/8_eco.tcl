read_db $::env(FLOW_BUILD)/08_route.odb
source flow/tcl/corners.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
set ::clock_tree_built 1
read_constraints flow/concealer_flow.sdc
source $::env(FLOW_SETTINGS)

# The flow's fanout limit of 32 guides repair up to global route. On the
# routed block a split net is rebuffering on estimated wires: in run 024
# the ECO put a BUFx6f under place10707 (33 loads), read setup at +8.7 ps
# at SS, and the routed block gave matcher1.edge_difference_2[7][7] -9.8 ps
# through it. Here, as in sign-off, fanout has no limit, and repair_design
# mends slew and capacitance only.
set_max_fanout 100000 [current_design]
source flow/tcl/eco_skew.tcl
source flow/tcl/eco_ports.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# PARASITICS
# The routed database is annotated from the SPEF of 8_extract.tcl. Extracting
# here would drop the router's patch wires before the database is written.
proc annotate {spef} {
    foreach corner [dict keys $::flow_corners] {
        read_spef -corner $corner $spef
    }
}
annotate $flow_build/08_route.spef

proc report_slack {tag} {
    set worst {}
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "eco: %s %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $tag $corner \
            $setup [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            $hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        dict set worst $corner [list $setup $hold]
    }
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "eco: $tag $slews slew and $caps capacitance violations"
    dict set worst electrical [expr {$slews + $caps}]
    return $worst
}

# Instance name -> "master x y", to find what the repair touched.
proc instance_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $states
}

# ECO
# First the flops that miss setup by little get a later clock (eco_skew.tcl).
# Then slew and capacitance, then setup and hold are repaired on the
# extracted parasitics, hold with a margin of eco_hold_margin at both
# corners and a wider one where an input port starts the path
# (eco_ports.tcl), inside an incremental global route (outside one, the first cell
# swap crashed the global router's callback, run 015). Setup is repaired by
# sizing and Vt swaps only: rebuffering needs the global route of each net,
# which a routed database does not give back (RSZ-0074, run 014). New and
# changed cells are legalized with the others locked.
set before [report_slack before]
set needed 0
dict for {corner values} $before {
    if {$corner eq "electrical"} {
        if {$values > 0} {
            set needed 1
        }
        continue
    }
    lassign $values setup hold
    if {$setup < 0 || $hold < $eco_hold_margin} {
        set needed 1
    }
}

# Setup is repaired to a margin, because sign-off times one corner a session
# and takes the port budgets from its own reference register, so its slack
# at an input differed from the flow's by 10 ps in run 018.
set eco_setup_margin 8.0

if {$needed} {
    remove_fillers
    set old [instance_states]
    global_route -start_incremental
    delay_late_captures
    # Slew is repaired to 3% under the limit on the extracted wires: release
    # 1.1's routed block read 318.1 ps at SS against 320 ps on a net that the
    # estimates before routing had put at 233.6 ps (run 025).
    repair_design -slew_margin 3
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 \
        -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    set eco_skew_setup $eco_skew_retry
    if {[delay_late_captures]} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 \
            -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    delay_port_holds
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old $name] && [dict get $old $name] eq "[[$inst getMaster] getName] [$inst getLocation]" \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # TOUCHED NETS
    set changed 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old $name] || [dict get $old $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
            incr changed
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    set removed 0
    foreach name [dict keys $old] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: $changed cells new or changed, $removed removed, [dict size $touched] nets to route again"
    report_slack repaired
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $flow_build/08_eco_congestion.rpt

    # ROUTE
    # Every signal wire is taken out and the whole block is routed again on
    # the guides, which the incremental global route has brought up to date
    # for the nets that changed. In run 017 a route of only the changed nets
    # stopped with DRT-1231 (no access point on memory_test.acc_raddr[5] SE,
    # a net it had not touched), and routing it again in the same session
    # after taking out the wires near that pin left 109 violations.
    filler_placement {DECAP* FILLER*}
    global_connect
    check_placement -verbose
    set unguided 0
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && ![llength [$net getGuides]]} {
            incr unguided
        }
    }
    if {$unguided} {
        error "the ECO found $unguided nets of two or more pins without a global route guide"
    }
    puts "eco: wires of $destroyed nets taken out; every net of two or more pins has a guide"
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $flow_build/08_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open $flow_build/08_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$markers} {
        error "the ECO's detailed route left $markers violations"
    }
    check_supply_pins
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }
} else {
    puts "eco: no repair needed"
}

write_db $flow_build/08_eco.odb

# The database is written, so extraction may now drop the patch wires.
if {$needed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_build/08_eco.spef
    annotate $flow_build/08_eco.spef
    report_slack after
}
