read_db $::env(FLOW_BUILD)/05_place.odb
source flow/tcl/corners.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
source flow/tcl/cts_clusters.tcl
source flow/tcl/cts_arrivals.tcl
source $::env(FLOW_SETTINGS)

set constraints_file flow/concealer_flow.sdc
read_constraints $constraints_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RELEASE FIELD TIE PAIRS
# The unused tie cell of each ID release-field bit has no load, so global
# placement leaves it anywhere. It is set on the cell in use, and the
# legalization after the tree puts it beside that cell, ready for a metal
# change of the field.
for {set bit 0} {$bit < 16} {incr bit} {
    set pair {}
    foreach kind {high low} {
        set inst [$block findInst "registers.release_field\\\[$bit\\\].tie.tie_$kind"]
        if {$inst eq "NULL"} {
            error "cts: no tie_$kind cell for release field bit $bit"
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set loads [expr {[$iterm getNet] eq "NULL" ? 0 : [llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        lappend pair [list $loads $inst]
    }
    lassign [lsort -integer -decreasing -index 0 $pair] used spare
    if {[lindex $used 0] == 0 || [lindex $spare 0] != 0} {
        error "cts: release field bit $bit needs one tie cell in use and one spare"
    }
    lassign [[lindex $used 1] getLocation] x y
    [lindex $spare 1] setLocation $x $y
}

# Clock buffers and gates are SLVT. In LVT the same tree measured 377 ps mean
# and 421 ps latest at the slow corner, against the 350 ps limit, since the
# clock crosses about 440 um from the south-west pin to the farthest flops.
set clock_vt SL

# MACRO CLOCK PINS
# Each SRAM's clock pins take 25 fF, as much as fifty flops, so each SRAM
# gets a buffer of its own at its pins, which then joins the tree as one of
# its leaf drivers.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]
set macro_buffer_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $y $iterm]
        }
    }
    if {![llength $pins]} {
        continue
    }
    set root [[lindex $pins 0 2] getNet]
    if {[$root getName] ni {clk axi_clk}} {
        error "[$inst getName] is clocked by [$root getName], not by a clock port"
    }
    set net [add_buffer $macro_master "clock_leaf_macro_[incr macro_buffer_count]" $root $pins]
    move_sinks $pins $net
}

# LEAF DRIVERS
# Every flop is driven by a leaf driver at the centre of its cluster: a clone
# of its clock gate, with enable and test enable shared, or a buffer for a
# flop that has no gate. The tree above then ends on one level of alike
# drivers, and no gate carries a subtree of its own.
set leaf_size 12
set leaf_span 40.0
set leaf_least 1
set gate_master [$db findMaster ICGx5_ASAP7_75t_$clock_vt]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]

set gate_count 0
set clone_count 0
set leaf_buffer_count 0
set leaf_sinks {}
set registers {}
foreach clock {clk axi_clk} {
    set root [$block findNet $clock]
    set gates {}
    set free {}
    foreach sink [sinks_of $root] {
        set iterm [lindex $sink 2]
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[string match ICG* $master_name] && $pin_name eq "CLK"} {
            lappend gates $inst
        } elseif {[regexp {^(SDF|DFF)} $master_name] && $pin_name eq "CLK"} {
            lappend free $sink
        } elseif {[string match clock_leaf_macro_* [$inst getName]]} {
            continue
        } else {
            error "$clock drives [$inst getName]/$pin_name, which is neither a flop nor a clock gate"
        }
    }
    dict lappend registers $clock {*}$free

    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks [sinks_of $output]
        foreach sink $sinks {
            if {![regexp {^(SDF|DFF)} [[[[lindex $sink 2] getInst] getMaster] getName]]} {
                error "clock gate [$gate getName] drives more than flops"
            }
        }
        dict lappend registers $clock {*}$sinks
        set clusters [clusters_of $sinks $leaf_size $leaf_span $leaf_least]
        $gate swapMaster $gate_master
        move_sinks [lindex $clusters 0] $output
        place_centred $gate {*}[centre_of [lindex $clusters 0]]
        set index 0
        foreach cluster [lrange $clusters 1 end] {
            incr index
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_clone$index"]
            [$clone findITerm GCLK] connect $net
            move_sinks $cluster $net
            place_centred $clone {*}[centre_of $cluster]
            incr clone_count
        }
        incr gate_count
    }

    set index 0
    foreach cluster [clusters_of $free $leaf_size $leaf_span $leaf_least] {
        set net [add_buffer $leaf_master "clock_leaf_${clock}_$index" $root $cluster]
        move_sinks $cluster $net
        incr index
        incr leaf_buffer_count
    }
    dict set leaf_sinks $clock [sinks_of $root]
    puts "cts: $clock has [llength [dict get $registers $clock]] flops, [llength $gates] clock gates,\
        [llength $free] flops without a gate and [llength [dict get $leaf_sinks $clock]] leaf drivers"
}
puts "cts: $gate_count clock gates with $clone_count clones, $leaf_buffer_count leaf buffers, $macro_buffer_count SRAM buffers"

# TRUNKS
# Each clock enters at the south-west corner. A chain of buffers carries it
# east along the south edge and then north to the centre of its registers,
# where its tree starts. The chains get double spacing on M6 and M7 once
# timing is repaired.
set trunk_step 120.0
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]
set tap_master [$db findMaster BUFx24_ASAP7_75t_$clock_vt]
set trunk_nets {}

proc lay_trunk {clock} {
    set block $::block
    lassign [centre_of [dict get $::registers $clock]] tap_x tap_y
    set pin [[$block findBTerm $clock] getBBox]
    set start_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set start_y [expr {[$::core yMin] + round(0.5 * $::dbu)}]
    set east [expr {$tap_x - $start_x}]
    set north [expr {$tap_y - $start_y}]
    set length [expr {double(abs($east) + abs($north)) / $::dbu}]
    set stages [expr {max(1, int(ceil($length / $::trunk_step)))}]

    set root [$block findNet $clock]
    set tap [odb::dbNet_create $block "${clock}_tap"]
    $tap setSigType CLOCK
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $tap
    }
    set input $root
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {round((abs($east) + abs($north)) * double($stage) / $stages)}]
        if {$along <= abs($east)} {
            set x [expr {$start_x + ($east < 0 ? -$along : $along)}]
            set y $start_y
        } else {
            set x $tap_x
            set y [expr {$start_y + ($north < 0 ? -1 : 1) * ($along - abs($east))}]
        }
        set master [expr {$stage == $stages ? $::tap_master : $::trunk_master}]
        set buffer [odb::dbInst_create $block $master "${clock}_trunk_$stage"]
        [$buffer findITerm A] connect $input
        if {$stage < $stages} {
            set output [odb::dbNet_create $block "${clock}_trunk_${stage}_out"]
            $output setSigType CLOCK
            lappend ::trunk_nets $output
        } else {
            set output $tap
        }
        [$buffer findITerm Y] connect $output
        place_centred $buffer $x $y
        set input $output
    }
    puts [format "cts: %s trunk from (%.1f, %.1f) to (%.1f, %.1f), %.1f um in %d buffers" $clock \
        [expr {double($start_x) / $::dbu}] [expr {double($start_y) / $::dbu}] \
        [expr {double($tap_x) / $::dbu}] [expr {double($tap_y) / $::dbu}] $length [expr {$stages + 1}]]
    return $tap
}

# TREE
# From each tap the leaf drivers are split into parts of equal count, across
# the longer side first, with a buffer at the centre of each part, so that
# every leaf driver is the same number of buffers from the tap. A part is
# split four ways at each level, except the first, which takes whatever
# count leaves tree_fanout leaf drivers or fewer on each last buffer. A last
# part wider than bottom_span is halved again, since a sparse region would
# otherwise hang a long, heavy net on one buffer.
set tree_fanout 12
set bottom_span 40.0
set tree_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]
set bottom_master [$db findMaster BUFx24_ASAP7_75t_$clock_vt]
set tree_buffer_count 0

proc grow {net sinks levels parts} {
    if {$levels == 0} {
        move_sinks $sinks $net
        return
    }
    if {$levels == 1} {
        set master $::bottom_master
        set split [clusters_of $sinks [expr {int(ceil(double([llength $sinks]) / $parts))}] $::bottom_span 1]
    } else {
        set master $::tree_master
        set split [split_evenly $sinks $parts]
    }
    foreach part $split {
        set output [add_buffer $master "clock_tree_[incr ::tree_buffer_count]" $net $part]
        grow $output $part [expr {$levels - 1}] 4
    }
}

foreach clock {clk axi_clk} {
    set tap [lay_trunk $clock]
    set sinks [dict get $leaf_sinks $clock]
    set count [llength $sinks]
    set levels [expr {$count <= $tree_fanout ? 0 : int(ceil(log(double($count) / $tree_fanout) / log(4)))}]
    set parts [expr {$levels ? int(ceil(double($count) / ($tree_fanout * 4 ** ($levels - 1)))) : 1}]
    grow $tap $sinks $levels $parts
    puts "cts: $clock tree of $levels levels over $count leaf drivers, $parts branches at the tap"
}
puts "cts: $tree_buffer_count tree buffers"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BLEND LAUNCH BRANCH
# blend.beat_c sits behind a clock gate and selects the accumulator word for
# every blend.write_data flop, which has no gate, through 24 cells. The path
# met setup at placement, but run 023's tree clocked beat_c 14 ps after the
# earliest write_data flops, and 56 ps after them with derate, because the
# two part right below the east branch's first buffer, and it missed by
# 19.2 ps at SS. The gates of beat_c therefore skip their bottom buffer and
# hang on its input, which clocks them about one buffer ahead of the flops
# around them. Leaf sizing would step them down to the others' time again,
# so they keep their full size.
set launch_gates {}
foreach pin [get_pins -of_objects [get_cells blend.beat_c*] -filter "lib_pin_name==CLK"] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[get_full_name $pin] is not clocked by a clock gate"
    }
    set gate [$driver getInst]
    if {$gate ni $launch_gates} {
        lappend launch_gates $gate
    }
}
if {![llength $launch_gates]} {
    error "no blend.beat_c flop found"
}
foreach gate $launch_gates {
    set clock_iterm [$gate findITerm CLK]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_tree_* [[$driver getInst] getName]]} {
        error "[$gate getName] is not driven by a tree buffer"
    }
    set bottom [$driver getInst]
    set net [[$bottom findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts "cts: [$gate getName] of blend.beat_c moved from [$bottom getName] to [$net getName]"

    # A bottom buffer left without loads goes, with its net.
    set bottom_net [[$bottom findITerm Y] getNet]
    if {[llength [$bottom_net getITerms]] == 1 && ![llength [$bottom_net getBTerms]]} {
        puts "cts: [$bottom getName] has no load left and is removed"
        odb::dbInst_destroy $bottom
        odb::dbNet_destroy $bottom_net
    }
}
estimate_parasitics -placement

# LEAF SIZING
# Every leaf driver starts at the strongest size of its kind. A driver whose
# flops see the clock well before most is then stepped down, and one well
# after them stepped back up, a size at a time, which narrows the skew
# without raising the latest arrival. A driver is stepped down only while
# the slew at its flops stays well under sizing_slew at the slow corner, and
# the last pass only steps up the drivers that exceed it. A driver that was
# stepped down and then back up keeps that size.
set leaf_sizes {}
foreach kind {{ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC} {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f}} {
    set masters [lmap size $kind {$db findMaster ${size}_ASAP7_75t_$clock_vt}]
    foreach master $masters {
        dict set leaf_sizes [$master getName] $masters
    }
}
set sizing_window 8.0
set sizing_slew 60.0
set lowered {}
set settled {}
foreach gate $launch_gates {
    dict set settled [$gate getName] 1
}

for {set pass 1} {$pass <= 4} {incr pass} {
    set arrivals {}
    set slews {}
    foreach pin [flop_clock_pins clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set name [[$iterm getInst] getName]
                dict lappend arrivals $name [dict get [late_arrivals $pin] slow]
                dict lappend slews $name [[lindex [$pin vertices] 0] slew_scenes_string rise slow max 0 3]
            }
        }
    }
    set means [dict map {name times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
    set changed 0
    dict for {name mean} $means {
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        if {![dict exists $leaf_sizes $master_name]} {
            continue
        }
        set masters [dict get $leaf_sizes $master_name]
        set index [lsearch $masters [$inst getMaster]]
        set slew [tcl::mathfunc::max {*}[dict get $slews $name]]
        if {($slew > $sizing_slew || ($pass < 4 && $mean > $target + $sizing_window && ![dict exists $settled $name])) \
                && $index < [llength $masters] - 1} {
            $inst swapMaster [lindex $masters [expr {$index + 1}]]
            if {[dict exists $lowered $name]} {
                dict set settled $name 1
            }
            incr changed
        } elseif {$pass < 4 && $mean < $target - $sizing_window && $slew < 0.6 * $sizing_slew && $index > 0 \
                && ![dict exists $settled $name]} {
            $inst swapMaster [lindex $masters [expr {$index - 1}]]
            dict set lowered $name 1
            incr changed
        }
    }
    puts [format "cts: leaf sizing pass %d, driver means %.1f to %.1f ps, target %.1f ps, %d drivers resized" \
        $pass [lindex $sorted 0] [lindex $sorted end] $target $changed]
}

# AXI_CLK ROOT DELAY
# axi_clk's tree is delayed at its tap to the mean clk insertion, so that
# paths between the clocks need little hold repair. The first buffer takes
# the tap's whole load and the next ones a single buffer, so two are added
# and measured, and the count that leaves the smaller offset at the worse
# corner, without passing the insertion limit, follows from the second.
set delay_master [$db findMaster BUFx4_ASAP7_75t_$clock_vt]
set delay_count 0
set insertion_limit 350.0

proc add_tap_delay {stages} {
    for {set stage 0} {$stage < $stages} {incr stage} {
        set tap [$::block findNet axi_clk_tap]
        set sinks [sinks_of $tap]
        set output [add_buffer $::delay_master "axi_clk_delay_[incr ::delay_count]" $tap $sinks]
        move_sinks $sinks $output
        $tap rename "axi_clk_tap_$::delay_count"
        $output rename axi_clk_tap
    }
    estimate_parasitics -placement
}

proc axi_offsets {} {
    return [dict map {corner values} [clock_insertion axi_clk] {
        expr {[lindex $values 2] - [lindex [dict get $::core_insertion $corner] 2]}
    }]
}

set core_insertion [clock_insertion clk]
set offsets [axi_offsets]
if {[tcl::mathfunc::min {*}[dict values $offsets]] < -10.0} {
    add_tap_delay 1
    set first [axi_offsets]
    add_tap_delay 1
    set second [axi_offsets]
    set latest [lindex [dict get [clock_insertion axi_clk] slow] 3]
    set best_count 0
    set best_offset 1e9
    for {set count 0} {$count <= 40} {incr count} {
        set worst 0.0
        dict for {corner offset} $second {
            set step [expr {$offset - [dict get $first $corner]}]
            set worst [expr {max($worst, abs($offset + $count * $step))}]
        }
        set step [expr {[dict get $second slow] - [dict get $first slow]}]
        if {$worst < $best_offset && $latest + $count * $step <= $insertion_limit} {
            set best_count $count
            set best_offset $worst
        }
    }
    if {$best_count} {
        add_tap_delay $best_count
    }
    set offsets [axi_offsets]
}
puts "cts: axi_clk tap delayed by $delay_count buffers, offsets [dict map {corner offset} $offsets {format %.1f $offset}]"
detailed_placement
estimate_parasitics -placement

# TREE REPORT
source scripts/report_clock_tree.tcl
set clock_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|clk_trunk|axi_clk_trunk|axi_clk_delay)} [$inst getName]]} {
        incr clock_cells
    }
}
puts "cts: $clock_cells clock buffers, $gate_count clock gates with $clone_count clones"
write_db $flow_build/06_cts_tree.odb

# REPAIR
# The SRAM inputs need about 50 ps of hold each, and their pin channels were
# sized for the HB delay cells, which the kit's list of unused cells bars.
set ::clock_tree_built 1
read_constraints $constraints_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# TRUNK RULE
# M6 and M7 allow widths of 0.032 um or 0.16 um and up, so a double-width
# wire is illegal there. The trunk keeps the default width at double spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# CHECKS
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
source scripts/report_clock_tree.tcl
check_constraints
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

write_db $flow_build/06_cts.odb
