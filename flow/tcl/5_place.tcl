read_db $::env(FLOW_BUILD)/04_grid.odb
source flow/tcl/libraries.tcl
source flow/tcl/estimates.tcl
source flow/tcl/constraints.tcl
source flow/tcl/supplies.tcl
read_constraints flow/concealer_flow.sdc
source $::env(FLOW_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The quick effort, for CI, places without timing and routability driving
# and skips the repair below; the database then serves the floorplan, scan
# and constraint checks, not timing.
set quick [expr {$::env(PLACE_EFFORT) eq "quick"}]
if {$quick} {
    global_placement -density 0.62 -pad_left 1 -pad_right 1
} else {
    global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, which then
# drove up to 225 pins with a slew of 15 ns at sign-off (run 014). Each load
# gets a tie cell of its own beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $port
}

# SCAN CHAINS
# Chains never mix clocks: 16 on clk and chain 16 on axi_clk. Flops are
# ordered along a serpentine of 10 um bands and cut into chains of equal
# length. ASAP7's SDFH has only QN, so every stage inverts the scan data.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / (10 * $::dbu)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc stitch {chain flops} {
    set block $::block
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_stage_[$flop getId]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [serpentine [scan_flops_of clk]]
set register_flops [serpentine [scan_flops_of axi_clk]]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch $core_chains $register_flops
puts "place: [llength $core_flops] flops in 16 chains of up to $length on clk, [llength $register_flops] on axi_clk"

# PORT BUFFERS
# Every port meets one buffer before any logic (run 014 found 75 that did not).
buffer_ports -inputs -outputs

# REPAIR
# Placement ends without optimize_mirroring. Its choice depends on where the
# database's objects lie in memory, so runs 022 and 023 mirrored different
# cells from the same database. The tree stage's detailed placement turns
# every cell back to its row's orientation anyway.
if {$quick} {
    detailed_placement
} else {
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 0 -max_passes 10
    detailed_placement
}

# CHECKS
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $flow_build/05_place.odb
