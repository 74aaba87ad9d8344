read_db $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set break_mode [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]

set block [ord::get_db_block]
set chains 17
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# CHAIN TRACE
# Each chain is followed from its scan_out port back to its scan_in port,
# through SI and QN of every stage and through any buffer or inverter that
# placement put on the way.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set stages {}
    set inversions 0
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            error "chain $chain: a stage input has no net"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "chain $chain: net [$net getName] has no driver"
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_in\[$chain\]"} {
                error "chain $chain: reaches port [$object getName] instead of scan_in\[$chain\]"
            }
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
            error "chain $chain: loops back to [$inst getName]"
        }
        dict set seen [$inst getName] 1
        if {[string match SDFH* $master] && [[$object getMTerm] getName] eq "QN"} {
            lappend stages $inst
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain: net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
    return [list [lreverse $stages] $inversions]
}

proc trace_all {} {
    set traced {}
    for {set chain 0} {$chain < $::chains} {incr chain} {
        if {[catch {trace_chain $chain} result]} {
            fail $result
            lappend traced {{} 0}
        } else {
            lappend traced $result
        }
    }
    return $traced
}

set traced [trace_all]

# BROKEN COPY
# A break mode breaks one chain of the written netlist on purpose, to show
# that the check then fails.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

proc tie_low {inst pin} {
    set tie [odb::dbInst_create $::block $::tie_master "scan_break_tie"]
    set net [odb::dbNet_create $::block "scan_break_low"]
    [$tie findITerm L] connect $net
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

if {$break_mode ne ""} {
    set stages [lindex $traced 3 0]
    set middle [expr {[llength $stages] / 2}]
    if {$middle < 1} {
        error "break: chain 3 is too short to break ([llength $stages] stages)"
    }
    set first [lindex $stages [expr {$middle - 1}]]
    set second [lindex $stages $middle]
    switch $break_mode {
        swap {
            set first_net [[$first findITerm SI] getNet]
            set second_net [[$second findITerm SI] getNet]
            [$first findITerm SI] disconnect
            [$second findITerm SI] disconnect
            [$first findITerm SI] connect $second_net
            [$second findITerm SI] connect $first_net
            puts "break: SI of [$first getName] and [$second getName] swapped (chain 3, stages $middle and [expr {$middle + 1}])"
        }
        tie {
            tie_low $first SI
            puts "break: SI of [$first getName] tied low (chain 3, stage $middle)"
        }
        enable {
            tie_low $first SE
            puts "break: SE of [$first getName] tied low (chain 3, stage $middle)"
        }
        default {
            error "break: unknown mode '$break_mode' (swap, tie or enable)"
        }
    }
    set failures 0
    set traced [trace_all]
}

# COVERAGE
# Every scan flop must be on exactly one chain.
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach inst [lindex $traced $chain 0] {
        dict incr on_chain [$inst getName]
    }
}
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
        fail "[$inst getName] is on more than one chain"
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] of $scan_flops scan flops are on no chain, for example [lrange $missing 0 2]"
}
if {$scan_flops == 0} {
    fail "the netlist has no scan flop"
}

# CHAIN TABLE
set lengths {}
set inverts {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $traced $chain] stages inversions
    set length [llength $stages]
    if {$length == 0} {
        fail "chain $chain has no stage"
    }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
    incr total $length
    puts [format "chain %2d: %5d stages, %5d inversions" $chain $length $inversions]
}
puts "scan: $total of $scan_flops scan flops on $chains chains"

set table [open $work/chains.svh w]
puts $table "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_INVERTS \[$chains\] = '{[join $inverts {, }]};"
close $table

# NETLIST
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/netlist.v

if {$failures > 0} {
    puts "scan: $failures chain faults"
    exit 1
}
