read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc footprint {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# INSTANCES
set listing [open $::env(UNITS_INSTANCES) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $listing [format "instance %s %s %s %.6f" [$inst getName] [$master getName] [$master getType] [footprint $master]]
}

# SCAN CHAIN BUFFERS
# Every buffer between a scan data input and the flop or port that feeds it.
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set source NULL
        foreach driver [[$pin getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set source [$driver getInst]
            }
        }
        if {$source eq "NULL" || ![string match "*BUF*" [[$source getMaster] getName]] &&
            ![string match "HB*" [[$source getMaster] getName]]} {
            break
        }
        # A buffer is shared when it also drives a pin other than a scan data input or a buffer.
        set shared 0
        foreach load [[[$source findITerm Y] getNet] getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$load getMTerm] ne [$load_master findMTerm SI] &&
                ![string match "*BUF*" [$load_master getName]] && ![string match "HB*" [$load_master getName]]} {
                set shared 1
            }
        }
        puts $listing "chain [$source getName] $shared"
        set pin [$source findITerm A]
    }
}

# MASTERS
# Every master of the libraries, so that cells which the flow replaced still have an area.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        puts $listing [format "master %s %s %.6f" [$master getName] [$master getType] [footprint $master]]
    }
}
close $listing
puts "report_units: [llength [$block getInsts]] instances listed from $::env(UNITS_DB)"
