# The chain table and the netlist come from the scan shift check, which also
# stops here if a chain is broken.
source scripts/scan_shift.tcl

set families_picked 16

proc verilog_name {name} {
    set name [string map {"\\" ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Logic or port behind a net, through the cells that match the pattern
proc source_of {net pattern} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "no driver"
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return "port [$object getName]"
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master]} {
            return "[$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "no net"
}

proc flops_clocked_by {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[flops_clocked_by [$output getNet]]
                }
            }
        }
    }
    return $flops
}

# CLOCK GATES
# Clones of a gate from the tree stage share its enable, so gates are picked
# by family: evenly spaced over the sorted names, the original and its last
# clone of each.
set families [dict create]
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regsub {_clone[0-9]+$} [$inst getName] "" family]} {
        incr clones
    }
    dict lappend families $family $inst
}
set names [lsort [dict keys $families]]
if {[llength $names] == 0} {
    fail "the netlist has no clock gate"
}
puts "capture: [llength $names] clock gates with $clones clones"

set picked {}
set count [expr {min($families_picked, [llength $names])}]
for {set index 0} {$index < $count} {incr index} {
    set family [lindex $names [expr {$index * [llength $names] / $count}]]
    set original {}
    set last_clone {}
    set last_number -1
    foreach inst [dict get $families $family] {
        if {[regexp {_clone([0-9]+)$} [$inst getName] -> number]} {
            if {$number > $last_number} {
                set last_number $number
                set last_clone $inst
            }
        } else {
            set original $inst
        }
    }
    foreach inst [list $original $last_clone] {
        if {$inst ne ""} {
            lappend picked $inst
        }
    }
}

# GATE TABLE
set gate_names {}
set gate_clones {}
set flop_names {}
set flop_gates {}
set gate_samples {}
set flop_samples {}
set gate_index 0
foreach gate $picked {
    set flops [flops_clocked_by [[$gate findITerm GCLK] getNet]]
    set enable_from [source_of [[$gate findITerm ENA] getNet] {^(BUF|HB)}]
    set test_from [source_of [[$gate findITerm SE] getNet] {^(BUF|HB|INV)}]
    puts [format "gate %-28s %3d scan flops, ENA from %s, SE from %s" \
        [$gate getName] [llength $flops] $enable_from $test_from]
    if {[llength $flops] == 0} {
        continue
    }
    set reference "dut.[verilog_name [$gate getName]]"
    lappend gate_names "\"[string map {"\\" ""} [$gate getName]]\""
    lappend gate_clones [regexp {_clone[0-9]+$} [$gate getName]]
    lappend gate_samples "    enable\[$gate_index\] = $reference.ENA;"
    lappend gate_samples "    test_enable\[$gate_index\] = $reference.SE;"
    foreach flop $flops {
        set flop_index [llength $flop_names]
        set reference "dut.[verilog_name [$flop getName]]"
        lappend flop_names "\"[string map {"\\" ""} [$flop getName]]\""
        lappend flop_gates $gate_index
        lappend flop_samples "    data\[$flop_index\] = $reference.D;"
        lappend flop_samples "    state_n\[$flop_index\] = $reference.QN;"
    }
    incr gate_index
}
puts "capture: [llength $gate_names] gates picked with [llength $flop_names] scan flops"
if {[llength $gate_names] == 0} {
    fail "no picked clock gate clocks a scan flop"
}

set table [open $work/gates.svh w]
puts $table "// Written by scripts/capture_gate.tcl from [file tail $::env(CHECK_DB)]"
puts $table "localparam int GATES = [llength $gate_names];"
puts $table "localparam int FLOPS = [llength $flop_names];"
puts $table "localparam bit HAS_CLONES = [expr {$clones > 0}];"
puts $table "localparam string GATE_NAME \[GATES\] = '{[join $gate_names {, }]};"
puts $table "localparam bit GATE_CLONE \[GATES\] = '{[join $gate_clones {, }]};"
puts $table "localparam string FLOP_NAME \[FLOPS\] = '{[join $flop_names {, }]};"
puts $table "localparam int FLOP_GATE \[FLOPS\] = '{[join $flop_gates {, }]};"
puts $table ""
puts $table "task automatic sample_gates(output bit enable \[GATES\], output bit test_enable \[GATES\]);"
puts $table [join $gate_samples "\n"]
puts $table "endtask"
puts $table ""
puts $table "task automatic sample_flops(output bit data \[FLOPS\], output bit state_n \[FLOPS\]);"
puts $table [join $flop_samples "\n"]
puts $table "endtask"
close $table

if {$failures > 0} {
    exit 1
}
