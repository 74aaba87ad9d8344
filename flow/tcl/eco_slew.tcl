# SLEW REPAIR
# The scan flop banks1.bank_wdata[0][18] (SDFHx1, from QN) drives the
# write-data gate _137024_ beside the banks1.banks[0] macro, 66 um away, over
# 93 um of M5 and M6. Release 1.1 read 318.1 ps of slew at SS on its A2 pin
# against the 320 ps limit. The repair after global route had buffered this
# net in run 023 but left it whole in run 025. A buffer beside the flop now
# drives the net.
set slew_driver {banks1.bank_wdata[0][18]$_DFFE_PP_/QN}
set slew_load _137024_/A2
set slew_master BUFx4f_ASAP7_75t_L

set driver [get_pins -quiet $slew_driver]
set load [get_pins -quiet $slew_load]
if {![llength $driver] || ![llength $load]} {
    error "slew repair: $slew_driver or $slew_load is not in the design"
}
set branch [get_nets -of_objects $load]
if {[get_full_name [get_nets -of_objects $driver]] ne [get_full_name $branch]} {
    error "slew repair: $slew_load is no longer on the net of $slew_driver"
}

proc report_branch_slew {tag} {
    foreach pin [list $::slew_load [get_full_name $::driver]] {
        set slew [sta::time_ui_sta [get_property [get_pins $pin] slew_max]]
        puts [format "slew repair: %s %s %.1f ps" $tag $pin [expr {$slew * 1e12}]]
    }
}
report_branch_slew before

# The wire of the net, as extracted, for each corner
set scene_now [sta::cmd_scene]
set loads [get_pins -of_objects $branch -filter "direction==input"]
set extracted {}
foreach name [sta::scenes] {
    sta::set_cmd_scene [sta::find_scene $name]
    set model [sta::find_pi_elmore $driver rise max]
    if {[llength $model] != 3} {
        error "slew repair: [get_full_name $branch] has no extracted parasitics in corner $name"
    }
    foreach pin $loads {
        lappend model [sta::find_elmore $driver $pin rise max]
    }
    dict set extracted $name $model
}
sta::set_cmd_scene $scene_now

# BUFFER
# Both loads go behind the buffer. In a trial on run 025's database with the
# scan neighbour left on the flop, its SI pin kept only 9.8 ps of hold at FF,
# under the ECO's 10 ps margin, since the flop's clock to QN delay fell with
# its load.
lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net $branch -buffer_cell $slew_master \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco12_slew -net_name eco12_slew
set load [get_pins $slew_load]
set buffer_out [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
set buffer [get_cells -of_objects $buffer_out]
puts "slew repair: [get_full_name $buffer] ($slew_master) drives [llength $loads] loads of $slew_driver"

# The old net now starts at the buffer, but its wire still ends on the flop's
# QN pin. The wire is taken out here, because the ECO routes again only the
# nets of the cells that it placed or changed itself.
set moved_net [[sta::sta_to_db_pin $load] getNet]
if {[$moved_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$moved_net getWire]
}

# ESTIMATED WIRES
# Both nets lack extracted parasitics of their own until the ECO routes them
# again. For the report below the buffer takes the extracted model of the
# flop's old net, and the flop drives the buffer's input pin with no wire.
foreach name [sta::scenes] {
    sta::set_cmd_scene [sta::find_scene $name]
    set elmores [lassign [dict get $extracted $name] near resistance far]
    sta::set_pi_model [get_full_name $buffer_out] [sta::capacitance_sta_ui $near] \
        [sta::resistance_sta_ui $resistance] [sta::capacitance_sta_ui $far]
    foreach pin $loads elmore $elmores {
        sta::set_elmore [get_full_name $buffer_out] [get_full_name $pin] [sta::time_sta_ui $elmore]
    }
    sta::set_pi_model [get_full_name $driver] 0 0 0
}
sta::set_cmd_scene $scene_now
report_branch_slew "after, on estimated wires,"

# The route may well be shorter than the old net's 93 um, so the hold check
# of the ECO reads the new nets without wire, as it reads every other new
# net. In a trial route the gate's macro input kept 0.8 ps of hold at FF.
foreach name [sta::scenes] {
    sta::set_cmd_scene [sta::find_scene $name]
    sta::set_pi_model [get_full_name $buffer_out] 0 0 0
    foreach pin $loads {
        sta::set_elmore [get_full_name $buffer_out] [get_full_name $pin] 0
    }
}
sta::set_cmd_scene $scene_now
