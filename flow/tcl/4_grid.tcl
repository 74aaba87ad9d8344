read_db $::env(FLOW_BUILD)/03_floorplan.odb
source flow/tcl/libraries.tcl
source flow/tcl/estimates.tcl
source flow/tcl/supplies.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pairs are centred in the core, so that the last pair lies over the
# macro column at the east edge and the M8 straps, which end at the last M7
# strap they meet, cross it (run 014 had neither there).
set m7_pitch 10.8
set m7_span [expr {2 * 0.544 + 0.544}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set m7_offset [expr {floor(100 * fmod($core_width - $m7_span, $m7_pitch) / 2) / 100}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks V6 cuts 34 nm apart, and the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# MACRO GRID
# The macros draw 4 to 8 mW each, so they get straps of their own on M5 to
# M7 at a fine pitch (run 015 dropped 28 mV at an accumulator with the core
# straps alone). The halo stays inside the 2 um placement halo, so that the
# core straps still reach the first row of cells beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# BUMP PADS
# Bumps stand on a 50 um grid at (25 + 50i, 25 + 50j) from the die's lower
# left, VDD where i + j is even. Each gets a 16 um M9 pad, joined by V8
# arrays to the M8 straps of its own net underneath. M9 wires may be at most
# 2 um wide, so a pad is drawn as five 1.6 um strips on a 3.2 um pitch. The
# strips run on up and down the bump's column to within 1.2 um of the
# neighbouring bump's strips, since M8 alone carries current across the rows.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set pad_half [expr {round(8.0 * $dbu)}]
set strip_width [expr {round(1.6 * $dbu)}]
set strip_pitch [expr {round(3.2 * $dbu)}]
set strip_reach [expr {round((25.0 - 1.2) * $dbu)}]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
                dict lappend straps $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# V8 arrays join an M9 shape to every M8 strap of its net underneath. One
# via is defined for each array size.
set v8_vias {}
proc join_m8 {swire name x1 y1 x2 y2} {
    global straps cut cut_pitch m8 v8 m9 block v8_vias
    foreach strap [dict get $straps $name] {
        lassign $strap sx1 sy1 sx2 sy2
        set ox1 [expr {max($x1, $sx1)}]
        set oy1 [expr {max($y1, $sy1)}]
        set ox2 [expr {min($x2, $sx2)}]
        set oy2 [expr {min($y2, $sy2)}]
        if {$ox2 - $ox1 < $cut_pitch || $oy2 - $oy1 < $cut_pitch} {
            continue
        }
        set columns [expr {($ox2 - $ox1 - $cut) / $cut_pitch + 1}]
        set rows [expr {($oy2 - $oy1 - $cut) / $cut_pitch + 1}]
        set key ${columns}x${rows}
        if {![dict exists $v8_vias $key]} {
            set params [odb::dbViaParams]
            $params setBottomLayer $m8
            $params setCutLayer $v8
            $params setTopLayer $m9
            $params setXCutSize $cut
            $params setYCutSize $cut
            $params setXCutSpacing [expr {$cut_pitch - $cut}]
            $params setYCutSpacing [expr {$cut_pitch - $cut}]
            $params setNumCutCols $columns
            $params setNumCutRows $rows
            set via [odb::dbVia_create $block "pad_via_$key"]
            $via setViaParams $params
            dict set v8_vias $key $via
        }
        odb::dbSBox_create $swire [dict get $v8_vias $key] [expr {($ox1 + $ox2) / 2}] [expr {($oy1 + $oy2) / 2}] STRIPE
    }
}

set pads 0
set columns {}
for {set i 0} {25 + 50 * $i < [$die xMax] / double($dbu)} {incr i} {
    lappend columns [expr {round((25 + 50 * $i) * $dbu)}]
    for {set j 0} {25 + 50 * $j < [$die yMax] / double($dbu)} {incr j} {
        set name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set net [$block findNet $name]
        set x [expr {round((25 + 50 * $i) * $dbu)}]
        set y [expr {round((25 + 50 * $j) * $dbu)}]
        set x1 [expr {max($x - $pad_half, [$core xMin])}]
        set y1 [expr {max($y - $pad_half, [$core yMin])}]
        set x2 [expr {min($x + $pad_half, [$core xMax])}]
        set y2 [expr {min($y + $pad_half, [$core yMax])}]
        # A bump near the die's edge gets its pad cut back to the core, as
        # long as one strip fits. The east column of bumps stands 1.9 um from
        # the edge, and without it the east macros dropped 51 mV (run 014).
        if {$x2 - $x1 < $strip_pitch || $y2 - $y1 < $strip_pitch} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set bterm [odb::dbBTerm_create $net "${name}_bump_${i}_${j}"]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        set bpin [odb::dbBPin_create $bterm]
        set strip_y1 [expr {max($y - $strip_reach, [$core yMin])}]
        set strip_y2 [expr {min($y + $strip_reach, [$core yMax])}]
        for {set left $x1} {$left + $strip_width <= $x2} {incr left $strip_pitch} {
            set right [expr {$left + $strip_width}]
            odb::dbSBox_create $swire $m9 $left $strip_y1 $right $strip_y2 STRIPE
            odb::dbBox_create $bpin $m9 $left $y1 $right $y2
            join_m8 $swire $name $left $strip_y1 $right $strip_y2
        }
        $bpin setPlacementStatus FIRM
        incr pads
    }
}
puts "grid: $pads bump pads on M9"

# M9 STRAPS
# Between the bump columns, M9 carries VDD and VSS straps in pairs over the
# core's height, 2 um wide at 1 um spacing, clear of the pads by 1.2 um.
set m9_width [expr {round(2.0 * $dbu)}]
set m9_pair [expr {round(6.0 * $dbu)}]
set m9_clear [expr {round(1.2 * $dbu)}]
set gaps [list [list [$core xMin] [expr {[lindex $columns 0] - $pad_half - $m9_clear}]]]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend gaps [list [expr {$left + $pad_half + $m9_clear}] [expr {$right - $pad_half - $m9_clear}]]
}
set m9_straps 0
foreach gap $gaps {
    lassign $gap gap_left gap_right
    for {set left $gap_left} {$left + $m9_width <= $gap_right} {incr left [expr {$m9_pair / 2}]} {
        set name [expr {$m9_straps % 2 == 0 ? "VDD" : "VSS"}]
        set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
        odb::dbSBox_create $swire $m9 $left [$core yMin] [expr {$left + $m9_width}] [$core yMax] STRIPE
        join_m8 $swire $name $left [$core yMin] [expr {$left + $m9_width}] [$core yMax]
        incr m9_straps
    }
}
puts "grid: $m9_straps M9 straps"


# CHECKS
check_supply_pins

write_db $flow_build/04_grid.odb
