set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
}
source flow/tcl/libraries.tcl
read_verilog $flow_build/01_synth.v
link_design concealer

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SYNCHRONIZER FLOPS
# The two stages behind each reset pin stay plain flops, because no chain may
# start or end on a synchronizer stage. They are found by tracing the pin
# through buffers and inverters.
proc flops_fed_by {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match DFF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend flops {*}[flops_fed_by [$out getNet]]
                }
            }
        }
    }
    return $flops
}

set synchronizers {}
foreach port {rst_n axi_rst_n} {
    foreach first [flops_fed_by [$block findNet $port]] {
        lappend synchronizers [$first getName]
        foreach second [flops_fed_by [[$first findITerm QN] getNet]] {
            lappend synchronizers [$second getName]
        }
    }
}
if {[llength $synchronizers] != 4} {
    error "expected two synchronizer stages on each reset pin, found: $synchronizers"
}

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {$name in $synchronizers} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# CLOCK GATES
# Synthesis ties SE low. scan_en drives it instead, so every gate is open
# while the chains shift, and in capture (scan_en low) each gate works on its
# own enable, which is then observed by the capture and timed in that mode.
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        continue
    }
    if {$vt ne "L"} {
        $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
    }
    set enable_pin [$inst findITerm SE]
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    incr gates
}

# Tie cells left without a load are removed, except the pairs of the ID
# release field, whose unused cell is there for a metal change. Those take
# the RVT master, so that the tie repair of placement, which works on the
# LVT masters, leaves each pair in one place.
set release_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "registers.release_field*" [$inst getName]]} {
        set master [$db findMaster [string map {_75t_L _75t_R} [[$inst getMaster] getName]]]
        $inst swapMaster $master
        incr release_ties
        continue
    }
    set output_net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set output_net [$iterm getNet]
        }
    }
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

if {$release_ties != 32} {
    error "scan: $release_ties tie cells in the ID release field, expected 32"
}

set report [open $flow_build/02_scan.rpt w]
puts $report "scan flops     $swapped"
puts $report "clock gates    $gates"
puts $report "plain flops    [llength $kept]"
foreach name $kept {
    puts $report "  $name"
}
close $report
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] flops kept plain"

write_db $flow_build/02_scan.odb
write_verilog $flow_build/02_scan.v
