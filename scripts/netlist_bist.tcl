read_db $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set break_mode [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]

set block [ord::get_db_block]

# BROKEN COPY
# A break mode ties one write data pin of a window bank low, as a broken
# macro connection would, and the BIST must then report that bank.
switch $break_mode {
    "" {}
    macro {
        set banks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
                lappend banks [$inst getName]
            }
        }
        if {[llength $banks] == 0} {
            error "break: no fakeram_256x64 instance"
        }
        set bank [$block findInst [lindex [lsort $banks] 0]]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] "bist_break_tie"]
        set net [odb::dbNet_create $block "bist_break_low"]
        [$tie findITerm L] connect $net
        set pin [$bank findITerm "wd_in\[5\]"]
        $pin disconnect
        $pin connect $net
        puts "break: wd_in\[5\] of [$bank getName] tied low"
    }
    default {
        error "break: unknown mode '$break_mode' (macro)"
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
