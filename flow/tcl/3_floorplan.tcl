read_db $::env(FLOW_BUILD)/02_scan.odb
source flow/tcl/libraries.tcl
source flow/tcl/constraints.tcl
read_constraints flow/concealer_func.sdc
source $::env(FLOW_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# CORE SIZE
# Utilization counts standard cells and macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The core is a whole number of rows (0.27 um) and sites (0.054 um).
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [snap [expr {sqrt($core_area / $aspect)}] 0.27]
    set core_width [snap [expr {$core_area / $core_height}] 0.054]
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# place_macro moves each macro by up to half a track so that its pins sit on
# the M4 tracks. Flush macros are set one track inside the core for that reason.
proc place {inst x y orientation} {
    set x [expr {min(max($x, $::core_left + 0.048), $::core_right - 0.048 - [um [[$inst getMaster] getWidth]])}]
    set y [expr {min(max($y, $::core_bottom + 0.048), $::core_top - 0.048 - [um [[$inst getMaster] getHeight]])}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.001] [snap $y 0.001]] -orientation $orientation
}

set banks [macros_of fakeram_256x64]
set accumulators [macros_of fakeregfile_64x64]
set vector_stores [macros_of fakeram7_64x28]
if {[llength $banks] != 8 || [llength $accumulators] != 3 || [llength $vector_stores] != 2} {
    error "expected 8 banks, 3 accumulators and 2 vector stores"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set accumulator_master [[lindex $accumulators 0] getMaster]
set accumulator_width [um [$accumulator_master getWidth]]
set accumulator_height [um [$accumulator_master getHeight]]
set store_master [[lindex $vector_stores 0] getMaster]
set store_width [um [$store_master getWidth]]
set store_height [um [$store_master getHeight]]

# Macros that do not touch a core edge keep this clearance, so that every row
# beside them is long enough for its taps. A macro less than one row from an
# edge counts as flush. Spacing is computed with a margin for the track snap.
set flush_tolerance 0.27
set spacing [expr {$clearance + 0.1}]

# The vector and cost stores sit flush with the west edge, above the clock
# corner, with their pins facing east.
set store_y [expr {$core_bottom + $spacing}]
foreach store $vector_stores {
    place $store $core_left $store_y MY
    set store_y [expr {$store_y + $store_height + $spacing}]
}
set west_column [expr {$store_width + $spacing + 1.0}]

# The accumulators are stacked flush with the east edge, pins facing west.
set accumulator_x [expr {$core_right - $accumulator_width}]
set accumulator_y [expr {$core_top - $accumulator_height}]
foreach accumulator $accumulators {
    place $accumulator $accumulator_x $accumulator_y R0
    set accumulator_y [expr {$accumulator_y - $accumulator_height - $spacing}]
}

# Two engine tiles share the width between the west column and the
# accumulators. In each tile two banks are stacked on either side of the
# engine core, flush with the north edge, with their pins facing the core.
set tiles_left [expr {$core_left + $west_column}]
set tiles_right [expr {$accumulator_x - $spacing}]
set tile_width [expr {($tiles_right - $tiles_left - $spacing) / 2}]
set upper_y [expr {$core_top - $bank_height}]
set lower_y [expr {$upper_y - $spacing - $bank_height}]
for {set engine 0} {$engine < 2} {incr engine} {
    set tile_x [expr {$tiles_left + $engine * ($tile_width + $spacing)}]
    set east_x [expr {$tile_x + $tile_width - $bank_width}]
    set first [expr {4 * $engine}]
    place [lindex $banks $first] $tile_x $upper_y MY
    place [lindex $banks [expr {$first + 1}]] $east_x $upper_y R0
    place [lindex $banks [expr {$first + 2}]] $tile_x $lower_y MY
    place [lindex $banks [expr {$first + 3}]] $east_x $lower_y R0
}
puts [format "floorplan: engine tiles %.2f um wide, engine cores %.2f um" $tile_width [expr {$tile_width - 2 * $bank_width}]]

foreach inst [concat $banks $accumulators $vector_stores] {
    $inst setPlacementStatus FIRM
}

# MACRO RULES
set macros [concat $banks $accumulators $vector_stores]
foreach inst $macros {
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set bottom [um [$box yMin]]
    set right [um [$box xMax]]
    set top [um [$box yMax]]
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
        error "[$inst getName] lies outside the core"
    }
    foreach edge [list [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] \
                      [expr {$core_right - $right}] [expr {$core_top - $top}]] {
        if {$edge < -0.001 || ($edge > $flush_tolerance && $edge < $clearance)} {
            error "[$inst getName] is [format %.2f $edge] um from a core edge"
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [expr {max([um [$other_box xMin]] - $right, $left - [um [$other_box xMax]])}]
        set gap_y [expr {max([um [$other_box yMin]] - $top, $bottom - [um [$other_box yMax]])}]
        if {max($gap_x, $gap_y) < $clearance} {
            error "[$inst getName] is closer than $clearance um to [$other getName]"
        }
    }
}

# ROWS AND TAPS
# Rows stop 2 um short of every macro, which is the halo.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PIN CHANNELS
# A soft blockage along each macro's pin edge keeps logic out and leaves room
# for five hold delay cells per input pin at 60% density.
set delay_master [$db findMaster HB1xp67_ASAP7_75t_L]
set delay_area [expr {[um [$delay_master getWidth]] * [um [$delay_master getHeight]]}]
foreach inst $macros {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set channel [expr {$halo + 5 * $inputs * $delay_area / 0.6 / [um [$box getDY]]}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {$x1 + round($channel * $dbu)}]
    } else {
        set x2 [$box xMin]
        set x1 [expr {$x2 - round($channel * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
    puts [format "floorplan: %s pin channel %.2f um for %d inputs" [$inst getName] $channel $inputs]
}

# PINS
# Pins are spread evenly, in port order, over the stretches of an edge that no
# macro flush with that edge covers.
proc free_stretches {side from to} {
    set taken {}
    foreach inst $::macros {
        set box [$inst getBBox]
        switch $side {
            west  { set flush [expr {[um [$box xMin]] - $::core_left < 0.5}]
                    set span [list [um [$box yMin]] [um [$box yMax]]] }
            east  { set flush [expr {$::core_right - [um [$box xMax]] < 0.5}]
                    set span [list [um [$box yMin]] [um [$box yMax]]] }
            south { set flush [expr {[um [$box yMin]] - $::core_bottom < 0.5}]
                    set span [list [um [$box xMin]] [um [$box xMax]]] }
        }
        if {$flush} {
            lappend taken [list [expr {[lindex $span 0] - 4}] [expr {[lindex $span 1] + 4}]]
        }
    }
    set stretches {}
    set start $from
    foreach span [lsort -real -index 0 $taken] {
        lassign $span low high
        if {$low > $start} {
            lappend stretches [list $start [expr {min($low, $to)}]]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $to} {
        lappend stretches [list $start $to]
    }
    return $stretches
}

proc place_side {ports side from to} {
    set stretches [free_stretches $side $from $to]
    set length 0.0
    foreach stretch $stretches {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set step [expr {$length / [llength $ports]}]
    if {$step < 0.2} {
        error "no room for [llength $ports] pins on the $side edge"
    }
    set offset [expr {$step / 2}]
    foreach port $ports {
        set along $offset
        foreach stretch $stretches {
            lassign $stretch low high
            if {$along <= $high - $low} {
                break
            }
            set along [expr {$along - ($high - $low)}]
        }
        set position [expr {$low + $along}]
        # The location is the pin's centre, so the pin is pushed inward until
        # its outer edge lies on the die boundary.
        switch $side {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $::die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        set offset [expr {$offset + $step}]
    }
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique -dictionary $names]
}

# West edge, from north to south: fill, descriptors, neighbor ring.
set west_ports [concat [ports_of fill_*] [ports_of desc_*] [ports_of nbr_*]]
place_side [lreverse $west_ports] west [expr {$core_bottom + 2}] [expr {$core_top - 2}]

# East edge: concealed output beside the accumulators.
place_side [lreverse [ports_of out_*]] east [expr {$core_bottom + 2}] [expr {$core_top - 2}]

# South edge: clocks and resets at the west corner, then the test ports in the
# west half and the register port in the east half.
set half [expr {$die_width / 2}]
place_side {clk rst_n axi_clk axi_rst_n} south [expr {$core_left}] [expr {$core_left + 2}]
place_side [ports_of {test_mode scan_en scan_in* scan_out*}] south [expr {$core_left + 4}] [expr {$half - 2}]
place_side [ports_of s_axi_*] south [expr {$half + 2}] [expr {$core_right - 2}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the port table"
    }
}

write_db $flow_build/03_floorplan.odb
