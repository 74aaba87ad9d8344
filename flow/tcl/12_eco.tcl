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

proc path_slack {pin delay corner} {
    set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    return [sta::time_sta_ui [$path slack]]
}

# Setup and hold into the sent-trailer register and out of it.
proc report_sent_paths {tag register} {
    set d_pin [get_pins $register/D]
    puts [format "eco: %s sent_seen D setup %.1f ps (slow), hold %.1f ps (fast)" $tag \
        [path_slack $d_pin max slow] [path_slack $d_pin min fast]]
    set out [find_timing_paths -from [get_pins $register/CLK] -path_delay max -corner slow]
    puts [format "eco: %s sent_seen QN setup %.1f ps (slow) at %s" $tag \
        [sta::time_sta_ui [$out slack]] [get_full_name [$out pin]]]
    report_checks -to $d_pin -path_delay min -corner fast -digits 1
}

# BEFORE
annotate $::env(FLOW_BUILD)/08_eco.spef
report_slack before
set sent_name {control.sent_seen$_SDFF_PP0_}
report_sent_paths before $sent_name

# REGISTER
# The register keeps its place, its scan connections and its name, so that
# the logic that reads it is unchanged.
set register [$block findInst $sent_name]
if {$register eq "NULL"} {
    error "eco: no register $sent_name in the layout"
}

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

# SENT TRAILER
# Release 1.3 gives D the NOR2 of block_sent's buffered QN and the register
# reset. Release 1.4 drops the reset, so an inverter of the same Vt takes
# the gate's place.
proc source_register {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

set d_iterm [$register findITerm D]
set d_net [$d_iterm getNet]
set gate NULL
foreach iterm [$d_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set gate [$iterm getInst]
    }
}
if {$gate eq "NULL" || ![regexp {^NOR2x1_ASAP7_75t_(L|R|SL)$} [[$gate getMaster] getName] -> vt]} {
    error "eco: sent_seen D is not driven by a NOR2x1"
}
set sent_net NULL
foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    set source [source_register $net]
    if {$source ne "NULL" && [$source getName] eq {output_stage.block_sent$_SDFF_PP0_}} {
        set sent_net $net
    }
    touch $net
}
if {$sent_net eq "NULL"} {
    error "eco: neither input of [$gate getName] comes from block_sent"
}
set gate_name [$gate getName]
set location [$gate getLocation]
set orient [$gate getOrient]
odb::dbInst_destroy $gate
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] eco14_sent_seen]
[$inverter findITerm A] connect $sent_net
[$inverter findITerm Y] connect $d_net
$inverter setOrient $orient
$inverter setLocation {*}$location
$inverter setPlacementStatus PLACED
touch $d_net
puts "eco: $gate_name (NOR2x1_ASAP7_75t_$vt) replaced by eco14_sent_seen (INVx1_ASAP7_75t_$vt) on [$sent_net getName]"

# RELEASE FIELD
# The field takes the RTL's value. Each bit's value net moves to the tie
# cell of the new value, and the other cell keeps a net of its own. The
# cells stay where they are, so this is a change of the metal and via
# layers alone.
set rtl [open rtl/axi_regs.sv]
if {![regexp {RELEASE = 16'h([0-9A-Fa-f]{4});} [read $rtl] -> release]} {
    error "eco: no release field value in rtl/axi_regs.sv"
}
close $rtl
set release 0x$release
set rewired {}
for {set bit 0} {$bit < 16} {incr bit} {
    set prefix "registers.release_field\\\[$bit\\\].tie"
    set high [$block findInst $prefix.tie_high]
    set low [$block findInst $prefix.tie_low]
    set value_net [$block findNet $prefix.value]
    if {$high eq "NULL" || $low eq "NULL" || $value_net eq "NULL"} {
        error "eco: release field bit $bit lacks its tie cells or its value net"
    }
    if {($release >> $bit) & 1} {
        lassign [list [$high findITerm H] [$low findITerm L] high low] keep other keep_kind other_kind
    } else {
        lassign [list [$low findITerm L] [$high findITerm H] low high] keep other keep_kind other_kind
    }
    if {[$keep getNet] eq $value_net} {
        continue
    }
    if {[$other getNet] ne $value_net} {
        error "eco: release field bit $bit value net is driven by neither tie cell"
    }
    set dont_touch [$high isDoNotTouch]
    foreach inst [list $high $low] {
        $inst setDoNotTouch 0
    }
    set spare [$keep getNet]
    $keep disconnect
    $other disconnect
    if {$spare ne "NULL"} {
        if {[llength [$spare getITerms]] || [llength [$spare getBTerms]]} {
            error "eco: release field bit $bit spare net has other pins"
        }
        odb::dbNet_destroy $spare
    }
    $keep connect $value_net
    $other connect [odb::dbNet_create $block $prefix.$other_kind]
    foreach inst [list $high $low] {
        $inst setDoNotTouch $dont_touch
    }
    touch $value_net
    lappend rewired $bit
}
puts "eco: release field [format 0x%04X $release], bits $rewired moved to their other tie cell"

global_connect

# HOLD
# The new cell sits where the gate was, on the same wires, so the hold read
# here is close to the routed one. D gets a delay buffer beside it if its
# hold at FF is under the flow's margin.
source flow/tcl/eco_ports.tcl
set d_pin [get_pins $sent_name/D]
set hold [path_slack $d_pin min fast]
set setup [path_slack $d_pin max slow]
puts [format "eco: sent_seen D hold %.1f ps (fast), setup %.1f ps (slow) before the route" $hold $setup]
if {$hold < $eco_hold_margin} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $d_pin] getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $d_pin] -load_pins [list $d_pin] -buffer_cell $eco_port_master \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco14_hold_1 -net_name eco14_hold_1
    puts "eco: sent_seen D: delay buffer added"
}

# PLACEMENT
# New cells are legalized with every base cell locked.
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
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name]} {
        incr added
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
}
if {$moved || $resized} {
    error "eco: $resized base cells resized and $moved moved"
}
set rerouted 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $added cells added, 1 removed; [dict size $touched] nets to route, $rerouted of them rerouted"
global_route -end_incremental -congestion_report_file $eco_build/12_eco_congestion.rpt

# ROUTE
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_build/12_eco_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $eco_build/12_eco_drc.rpt]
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
write_spef $eco_build/12_eco.spef
annotate $eco_build/12_eco.spef
report_slack after
report_sent_paths after $sent_name
