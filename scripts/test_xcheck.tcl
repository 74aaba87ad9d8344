# The chain trace, chain table and netlist come from the scan shift check,
# which must not see this check's break mode.
set gate_break [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
set ::env(CHECK_BREAK) ""
source scripts/scan_shift.tcl

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] == 0} {
    error "the netlist has no clock gate"
}

# BROKEN COPY
# Both modes work on the gate with the most clock loads. The gate mode ties
# its SE low, so that it follows its own enable in shift. The enable mode
# feeds its enable from macro read data, which is unknown in capture.
proc clock_loads {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [llength [$net getITerms]]
}

if {$gate_break ne ""} {
    set widest [lindex $gates 0]
    foreach gate $gates {
        if {[clock_loads $gate] > [clock_loads $widest]} {
            set widest $gate
        }
    }
    switch $gate_break {
        gate {
            tie_low $widest SE
            puts "break: SE of [$widest getName] tied low ([clock_loads $widest] clock loads)"
        }
        enable {
            set macros {}
            foreach inst [$block getInsts] {
                if {[string match fake* [[$inst getMaster] getName]]} {
                    lappend macros [$inst getName]
                }
            }
            set macro [$block findInst [lindex [lsort $macros] 0]]
            set data [[$macro findITerm "rd_out\[0\]"] getNet]
            [$widest findITerm ENA] disconnect
            [$widest findITerm ENA] connect $data
            puts "break: ENA of [$widest getName] on rd_out\[0\] of [string map {\\ {}} [$macro getName]] ([clock_loads $widest] clock loads)"
        }
        default {
            error "break: unknown mode '$gate_break' (gate or enable)"
        }
    }
    write_verilog -remove_cells $physical $work/netlist.v
}

# MACRO DISTANCE
# Register stages from the nearest macro read data to each enable, found by
# a walk forward from every macro output that keeps the register passed at
# each step. With the macros never written, an enable at distance n can
# first be unknown at capture pulse n + 1.
set limit 8
set distance [dict create]
set previous [dict create]
set current {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend current [list $net "" [$inst getName]]
        }
    }
}
for {set stages 0} {$stages <= $limit} {incr stages} {
    set next {}
    for {set i 0} {$i < [llength $current]} {incr i} {
        lassign [lindex $current $i] net from through
        set name [$net getName]
        if {[dict exists $distance $name]} {
            continue
        }
        dict set distance $name $stages
        dict set previous $name [list $from $through]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(fake|ICG)} $master]} {
                continue
            }
            set register [regexp {^(SDFH|DFF)} $master]
            if {$register && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $distance [$net getName]]} {
                    continue
                }
                if {$register} {
                    lappend next [list $net $name [$inst getName]]
                } else {
                    lappend current [list $net $name ""]
                }
            }
        }
    }
    set current $next
}

# The macro first, then each register on the way to the net.
proc route {name} {
    set passed {}
    while {$name ne ""} {
        lassign [dict get $::previous $name] name through
        if {$through ne ""} {
            lappend passed [string map {\\ {}} $through]
        }
    }
    return [lreverse $passed]
}

set cones {}
set histogram [dict create]
foreach gate $gates {
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL"} {
        error "clock gate [$gate getName] has no enable net"
    }
    if {[dict exists $distance [$enable getName]]} {
        set stages [dict get $distance [$enable getName]]
        set passed [route [$enable getName]]
        set summary "$stages register stages from read data of [lindex $passed 0]"
        if {$stages > 0} {
            append summary " through [join [lrange $passed 1 end] {, }]"
        }
    } else {
        set stages "over $limit"
        set summary "no macro read data within $limit register stages"
    }
    dict lappend histogram $stages [llength $cones]
    lappend cones $summary
}
set keys [lsort -dictionary [dict keys $histogram]]
foreach stages $keys {
    puts "cones: [llength [dict get $histogram $stages]] enables $stages register stages from macro read data"
}
if {[string is integer [lindex $keys 0]]} {
    foreach index [dict get $histogram [lindex $keys 0]] {
        puts "nearest: [string map {\\ {}} [[lindex $gates $index] getName]]: [lindex $cones $index]"
    }
}

# PROBES
# Gate outputs and flop states are read by hierarchical reference. Flops
# are listed in chain order from scan_in, then the flops on no chain.
proc reference {inst pin} {
    return "dut.\\[string map {\\ {}} [$inst getName]] .$pin"
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set flops {}
set firsts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend firsts [llength $flops]
    lappend flops {*}[lindex $traced $chain 0]
}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend flops $inst
    }
}

set probes [open $work/probes.svh w]
puts $probes "// Written by scripts/test_xcheck.tcl from $::env(CHECK_DB)"
puts $probes "localparam int GATES = [llength $gates];"
puts $probes "localparam int FLOPS = [llength $flops];"
puts $probes "wire \[GATES-1:0\] gate_clock;"
puts $probes "wire \[FLOPS-1:0\] flop_state;"
set index 0
foreach gate $gates {
    puts $probes "assign gate_clock\[$index\] = [reference $gate GCLK];"
    incr index
}
set index 0
foreach flop $flops {
    puts $probes "assign flop_state\[$index\] = [reference $flop QN];"
    incr index
}

# Icarus takes no unpacked array parameter, so tables are functions.
set lengths [lmap chain $traced {llength [lindex $chain 0]}]
set inverts [lmap chain $traced {expr {[lindex $chain 1] % 2}}]
set names [lmap gate $gates {quoted [string map {\\ {}} [$gate getName]]}]
set cones [lmap cone $cones {quoted $cone}]
foreach {type function values} [list int chain_length $lengths int chain_inverts $inverts int chain_first $firsts \
                                    string gate_name $names string gate_cone $cones] {
    set default [expr {$type eq "int" ? "-1" : "\"\""}]
    puts $probes "function automatic $type ${function}(input int index);"
    puts $probes "  case (index)"
    set index 0
    foreach value $values {
        puts $probes "    $index: return $value;"
        incr index
    }
    puts $probes "    default: return $default;"
    puts $probes "  endcase"
    puts $probes "endfunction"
}

# MACRO READ DATA
# Read data is forced unknown for the whole run. The macros are written in
# shift with whatever the chains hold, so no pattern may rely on what they
# return.
set outputs 0
puts $probes "initial begin"
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set buses {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend buses [regsub {\[[0-9]+\]$} [$mterm getName] ""]
        }
    }
    foreach bus [lsort -unique $buses] {
        puts $probes "  force [reference $inst $bus] = 'x;"
        incr outputs
    }
}
puts $probes "end"
close $probes
if {$outputs == 0} {
    error "no macro output found"
}
puts "probes: [llength $gates] clock gates, [llength $flops] flops, $outputs macro outputs unknown"
