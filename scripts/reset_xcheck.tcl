read_db $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set break_mode [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]

set block [ord::get_db_block]

# BROKEN COPY
# A break mode takes the net off the D pin of the register nearest to
# out_valid, so that it holds X through the reset and the check must fail.
proc nearest_flop {port} {
    set queue [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    error "break: no scan flop drives $port"
}

switch $break_mode {
    "" {}
    floating {
        set flop [nearest_flop out_valid]
        set net [odb::dbNet_create $block "reset_break_floating"]
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $net
        puts "break: D of [$flop getName] left without a driver"
    }
    default {
        error "break: unknown mode '$break_mode' (floating)"
    }
}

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
