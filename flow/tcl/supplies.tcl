# Every supply pin must sit on the net of its kind. check_power_grid sees only
# the shapes of a net, so a cell left off the net would pass it.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$loose < 5} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are not on their supply net"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
