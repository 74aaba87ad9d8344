read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The supply straps cover the whole core, so they are left out of the picture.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# AREA
# The box around the gates and tie cells of the read cone, with 10 um
# round it. The slew repair's buffer and the delay buffers at its macro
# stand apart and are left out.
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {eco12_[0-9]*} $name] || [string match "registers.release_field*" $name]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} {
    error "no ECO cells in $::env(CHECK_DB)"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [lmap value [list $x0 $y0 $x1 $y1] margin {-10 -10 10 10} {expr {double($value) / $dbu + $margin}}]
puts "eco image: [llength $boxes] cells in ([join $area {, }]) um"

select -type Inst -name "eco12_*" -highlight 0
select -type Inst -name "registers.release_field*" -highlight 1
save_image -area $area -resolution 0.01 $::env(IMAGE)
exit
