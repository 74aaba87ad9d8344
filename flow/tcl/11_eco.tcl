read_db $::env(FLOW_BUILD)/09_final.odb
source flow/tcl/corners.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
set ::clock_tree_built 1
read_constraints flow/concealer_flow.sdc
source $::env(FLOW_SETTINGS)
set_propagated_clock [all_clocks]
set eco_build $::env(ECO_BUILD)
set db [ord::get_db]
set block [ord::get_db_block]

proc annotate {spef} {
    foreach corner [dict keys $::flow_corners] {
        read_spef -corner $corner $spef
    }
}

proc report_slack {tag} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $tag $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts "eco: $tag [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The database escapes the brackets of a name that is not a bus bit.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Worst setup and hold into the D pins of the changed registers.
proc report_read_path {tag} {
    set pins {}
    foreach root $::cone_roots {
        lassign $root register pin
        lappend pins [get_pins [db_name $register]/$pin]
    }
    foreach corner [sta::scenes] {
        foreach delay {max min} {
            set end [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
            puts [format "eco: %s read data %s %s slack %.1f ps at %s" $tag $corner $delay \
                [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
        }
    }
    report_checks -to $pins -path_delay max -corner slow -digits 1
    report_checks -to $pins -path_delay min -corner fast -digits 1
}

# Data pins under a hold slack at the fast corner, with their slack.
proc hold_endpoints {below} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $below \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [$end pin]] [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    return $endpoints
}

# BEFORE
annotate $::env(FLOW_BUILD)/08_eco.spef
report_slack before
set hold_before [hold_endpoints $eco_hold_margin]

# CONE
# flow/eco_cone.py wrote the new synthesis's fan-in cones of the changed
# registers, with the release field's tie cells, as cone_cells (name, master,
# pin to net), cone_leaves (net, and the port or the register pin that drives
# it) and cone_roots (register, pin, net).
source $eco_build/11_cone.tcl
report_read_path before

proc instance_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $states
}
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

remove_fillers
set old [instance_states]
global_route -start_incremental

# LEAVES
# A port's cone starts behind its input and hold buffers, as the old one did,
# so that no port meets logic unbuffered. So does a register's where repair
# buffered its output: in a trial the cone on the reset synchronizer's own
# output (one BUFx2 load before) made s_axi_arready 90 ps later at SS.
proc logic_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1
                || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
    }
}

set nets {}
foreach leaf $cone_leaves {
    lassign $leaf bit kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name in the layout"
        }
        set net [logic_net [$bterm getNet]]
    } else {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            error "eco: no instance $name in the layout"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco12_net_$bit]
            [$inst findITerm $pin] connect $net
        } else {
            set net [logic_net $net]
        }
    }
    dict set nets $bit $net
}

# NEW CELLS
# The release field's tie cells keep their names and are never resized, so
# that a later release can rewire them in metal. Other cells take the prefix
# eco12_ on their synthesis name.
set new_insts {}
foreach cell $cone_cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "eco: no master $master"
    }
    if {[string match "registers.release_field*" $name]} {
        set inst_name [db_name $name]
    } else {
        set inst_name eco12_[db_name [string trimleft $name _]]
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco: $inst_name is in the layout already"
    }
    set inst [odb::dbInst_create $block $master_object $inst_name]
    foreach {pin bit} $pins {
        if {![dict exists $nets $bit]} {
            dict set nets $bit [odb::dbNet_create $block eco12_net_$bit]
        }
        [$inst findITerm $pin] connect [dict get $nets $bit]
        touch [dict get $nets $bit]
    }
    lappend new_insts $inst
}

# A dont_touch cell's pins can no longer be connected, so the supplies go first.
global_connect
foreach inst $new_insts {
    if {[string match "registers.release_field*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# CHANGED REGISTERS
set old_nets {}
foreach root $cone_roots {
    lassign $root register pin bit
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL"} {
        error "eco: no register $register in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $bit]
}

# DEAD GATES
# A gate goes when none of its outputs has a load any longer, and then its
# inputs are looked at in turn. Registers, clock gates and macros stay.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [[$driver getMaster] getName]]
            || [$driver isDoNotTouch]} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr live [loads $pin_net]
        } else {
            lappend inputs $pin_net
        }
    }
    if {$live} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend outputs $pin_net
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach pin_net $outputs {
        dict unset touched [$pin_net getName]
        odb::dbNet_destroy $pin_net
    }
    foreach pin_net $inputs {
        touch $pin_net
        lappend queue [$pin_net getName]
    }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] dead gates removed"
set removed_file [open $eco_build/11_eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# PLACEMENT
# New cells start where their drivers and loads pull them, and are then
# legalized with every base cell locked, into the room that the fillers and
# decaps left.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set registers {}
set sum_x 0
set sum_y 0
foreach root $cone_roots {
    set inst [$block findInst [db_name [lindex $root 0]]]
    dict set registers [$inst getName] 1
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set start [list [expr {$sum_x / [llength $cone_roots]}] [expr {$sum_y / [llength $cone_roots]}]]
set position {}
foreach inst $new_insts {
    dict set position [$inst getName] $start
}

# Each new cell moves to the mean of its neighbours: other new cells, the
# drivers of its inputs and the registers that it feeds. Other loads of a
# leaf net, such as the reset's hundreds, are left out.
for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                } elseif {[dict exists $position $other_name]} {
                    lassign [dict get $position $other_name] x y
                } elseif {[[$other getMTerm] getIoType] eq "OUTPUT" || [dict exists $registers $other_name]} {
                    lassign [center $other_inst] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        set name [$inst getName]
        if {[llength $xs]} {
            dict set next $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        } else {
            dict set next $name [dict get $position $name]
        }
    }
    set position $next
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The data slew fix of flow/tcl/eco_slew.tcl adds its cells here, so that
# they are legalized with the cone.
if {[file exists flow/tcl/eco_slew.tcl]} {
    source flow/tcl/eco_slew.tcl
}

# HOLD
# The new nets have no parasitics yet, so their delays are low and the hold
# slack read here is below what the route will give. An endpoint gets a
# delay buffer beside it, one at a time and while its setup slack allows,
# when it is a changed register's D pin under eco_hold_margin, or under
# eco_port_hold from an input port (flow/tcl/eco_ports.tcl gives the
# reason), or any other endpoint that the changes took under eco_hold_margin.
source flow/tcl/eco_ports.tcl
set dbu [$block getDbUnitsPerMicron]
set root_pins {}
foreach root $cone_roots {
    dict set root_pins [get_full_name [get_pins [db_name [lindex $root 0]]/D]] 1
}
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {name entry} [hold_endpoints $eco_port_hold] {
        lassign $entry pin hold
        if {[dict exists $root_pins $name]} {
            set port_paths [find_timing_paths -from [all_inputs] -to $pin -path_delay min -corner fast]
            set port_hold [expr {[llength $port_paths] ? [sta::time_sta_ui [[lindex $port_paths 0] slack]] : 1e9}]
            if {$hold >= $eco_hold_margin && $port_hold >= $eco_port_hold} {
                continue
            }
        } elseif {$hold >= $eco_hold_margin
                  || ([dict exists $hold_before $name] && $hold >= [lindex [dict get $hold_before $name] 1] - 0.5)} {
            continue
        }
        set setup [sta::time_sta_ui [[find_timing_paths -to $pin -path_delay max -corner slow] slack]]
        if {$setup < $eco_port_setup} {
            puts [format "eco: %s hold %.1f ps left as it is, setup %.1f ps" $name $hold $setup]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr hold_buffers
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $eco_port_master \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco12_hold_$hold_buffers -net_name eco12_hold_$hold_buffers
        puts [format "eco: %s hold %.1f ps, setup %.1f ps: delay buffer added" $name $hold $setup]
        incr added
    }
    if {!$added} {
        break
    }
}
puts "eco: $hold_buffers delay buffers"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Only nets whose pins changed or whose cells moved lose their wires.
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        continue
    }
    lassign [dict get $old $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
set rerouted 0
foreach net [dict values $touched] {
    if {[$block findNet [$net getName]] eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $resized base cells resized, $moved moved; [dict size $touched] nets to route, $rerouted of them rerouted"
if {$moved} {
    error "eco: $moved base cells moved"
}
global_route -end_incremental -congestion_report_file $eco_build/11_eco_congestion.rpt

# ROUTE
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_build/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $eco_build/11_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers} {
    error "eco: detailed route left $markers violations"
}

# CHECKS
global_connect
check_placement -verbose
check_supply_pins
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# OUTPUTS
write_db $eco_build/09_final.odb
write_def $eco_build/09_final.def
write_verilog $eco_build/09_final.v
write_verilog -include_pwr_gnd $eco_build/09_final_pg.v

# AFTER
# The database is written, so extraction may now drop the patch wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/11_eco.spef
annotate $eco_build/11_eco.spef
report_slack after
report_read_path after
