foreach name {IR_DB IR_WORK IR_SOURCES FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir peak: $name is not set"
    }
}
set work $::env(IR_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set break_mode [expr {[info exists ::env(IR_BREAK)] ? $::env(IR_BREAK) : ""}]
foreach file [list $::env(IR_DB) $::env(IR_SOURCES) $work/instances.tsv flow/tcl/estimates.tcl $platform_dir/setRC.tcl] {
    if {![file isfile $file]} {
        error "ir peak: no file $file"
    }
}
set started [clock seconds]

# The hand-off limit is 3% of 0.7 V at 1.25 times peak power, which the
# power table already holds.
set supply 0.7
set limit_mv [expr {0.03 * $supply * 1000}]
set problems {}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# This session must load no Liberty. With Liberty loaded, the solver adds
# each cell's own STA power to the power set below (run 019's database
# still dropped 10.3 mV with every set power at zero).
if {[llength [get_libs -quiet *]] > 0} {
    error "ir peak: Liberty is loaded in the grid session"
}

# LAYER RESISTANCE
# The flow's set_layer_rc values, M8 and M9 included, written to the
# technology in ohms per square: kOhm per um, as the kit's Liberty units
# make them, times 1000 and the layer's minimum width. The solver converts
# them the same way when they are set with set_layer_rc.
proc layer_rc_lines {file} {
    global platform_dir
    set lines {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*source\s+\$platform_dir/setRC\.tcl} $line]} {
            lappend lines {*}[layer_rc_lines $platform_dir/setRC.tcl]
        } elseif {[regexp {^\s*set_layer_rc\s} $line]} {
            lappend lines $line
        }
    }
    close $handle
    return $lines
}
set ohms {}
foreach line [layer_rc_lines flow/tcl/estimates.tcl] {
    if {![regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $line -> kind name kilohms]} {
        error "ir peak: unparsed resistance line: $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "ir peak: no layer $name"
    }
    if {$kind eq "layer"} {
        dict set ohms $name [expr {1000.0 * $kilohms * [$layer getWidth] / $dbu}]
    } else {
        dict set ohms $name [expr {1000.0 * $kilohms}]
    }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $ohms $name]} {
        error "ir peak: the flow sets no resistance for $name"
    }
}
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}
puts "ir peak: ohms per square and per cut: $ohms"

# INSTANCE POWER
set handle [open $work/instances.tsv]
gets $handle header
if {$header ne "instance\tmaster\tkind\tworkload_w\tanalysed_w"} {
    error "ir peak: unexpected power table header: $header"
}
set analysed 0.0
set count 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master kind workload watts
    if {![string is double -strict $watts] || $watts < 0} {
        error "ir peak: unparsed power table line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ir peak: power table instance $name is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set analysed [expr {$analysed + $watts}]
    incr count
}
close $handle
if {$count == 0} {
    error "ir peak: empty power table"
}
puts [format "ir peak: %d instances draw %.2f mW" $count [expr {1e3 * $analysed}]]

# SUPPLY VOLTAGES
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# FEED POINTS
set sources {VDD {} VSS {}}
set file [open $::env(IR_SOURCES)]
set list ""
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> list]} {
        continue
    }
    if {$list ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
        dict lappend sources $list [list $layer $x $y]
        continue
    }
    if {$list ne "" && [regexp {^\s*\]\s*$} $line]} {
        set list ""
        continue
    }
    error "ir peak: unparsed line $number of $::env(IR_SOURCES): $line"
}
close $file

# BAD INPUT
# The column break takes out the feed points of the bump column at
# x = 125 um, over the middle of the engines, as a lost bump column would.
switch $break_mode {
    "" {}
    column {
        foreach net {VDD VSS} {
            set kept {}
            foreach source [dict get $sources $net] {
                if {abs([lindex $source 1] - 125.0) > 8.0} {
                    lappend kept $source
                }
            }
            puts "break: [expr {[llength [dict get $sources $net]] - [llength $kept]}] $net feed points of bump column x = 125 um taken out"
            dict set sources $net $kept
        }
    }
    default {
        error "ir peak: unknown break mode '$break_mode' (column)"
    }
}

# Each feed point must lie on an M9 pad strip of its own net, and each
# strip must have its feed points, since the file is written from the grid
# and a grid change would otherwise go unnoticed. A feed point becomes a
# square as wide as its strip, as signoff's ir check places it.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set strips {}
    foreach bterm [$net getBTerms] {
        if {![string match *_bump_* [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend strips [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $strips] == 0} {
        error "ir peak: $name has no bump pads"
    }
    set boxes {}
    set fed {}
    foreach source [dict get $sources $name] {
        lassign $source layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strip $strips {
            lassign $strip strip_layer x1 y1 x2 y2
            if {$strip_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set half [expr {($x2 - $x1) / 2}]
                dict set boxes [list $layer $x1 [expr {max($y1, $y - $half)}] $x2 [expr {min($y2, $y + $half)}]] 1
                dict incr fed $strip
                set found 1
                break
            }
        }
        if {!$found} {
            lappend problems "$name feed point $source is on no pad strip of $name"
        }
    }
    set bare [expr {[llength $strips] - [dict size $fed]}]
    puts "ir peak: $name [llength [dict get $sources $name]] feed points on [dict size $fed] of [llength $strips] pad strips"
    if {$bare > 0} {
        lappend problems "$bare $name pad strips have no feed point in $::env(IR_SOURCES)"
    }

    # The solver feeds a net over all of its pins, so the pads become plain
    # wires and the feed points become the pins.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    set listing [open $work/$name.sources.csv w]
    puts $listing "layer,x1,y1,x2,y2"
    foreach box [dict keys $boxes] {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        puts $listing [format "%s,%.3f,%.3f,%.3f,%.3f" $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                           [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    close $listing
    $bpin setPlacementStatus FIRM
}

# ANALYSIS
foreach name {VDD VSS} {
    file delete -force $work/$name.voltage.csv
    utl::teeStringBegin
    analyze_power_grid -net $name -voltage_file $work/$name.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report -> solver_drop]} {
        error "ir peak: unparsed grid report for $name"
    }
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $report -> solver_watts]} {
        error "ir peak: unparsed grid report for $name"
    }

    # Worst pin from the voltage file
    set file [open $work/$name.voltage.csv]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir peak: unexpected voltage file header: $header"
    }
    set worst -1.0
    set pins 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $terminal $layer $x $y]
        }
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "ir peak: empty voltage file for $name"
    }

    # The solver's own figure has three digits, so the file's worst pin
    # decides unless a node between pins is worse.
    set drop_mv [expr {1e3 * max($worst, $solver_drop)}]
    lassign $place instance terminal layer x y
    puts [format "ir peak: %s worst drop %.2f mV (%.2f%% of %.1f V) at (%s, %s) um on %s, %s/%s, limit %.1f mV (solver %.2f mV, %d pins, %.2f mW)" \
              $name $drop_mv [expr {100.0 * $drop_mv / ($supply * 1000)}] $supply $x $y $layer $instance $terminal \
              $limit_mv [expr {1e3 * $solver_drop}] $pins [expr {1e3 * $solver_watts}]]
    if {abs($solver_watts - $analysed) > 0.005 * $analysed} {
        lappend problems [format "the solver took %.2f mW on %s, the table gives %.2f mW" \
                              [expr {1e3 * $solver_watts}] $name [expr {1e3 * $analysed}]]
    }
    if {$drop_mv > $limit_mv} {
        lappend problems [format "%s drops %.2f mV, over %.1f mV" $name $drop_mv $limit_mv]
    }
}

# VERDICT
puts "ir peak: the figure is an estimate, because the macros have no power model"
puts "ir peak: [expr {[clock seconds] - $started}] s"
foreach problem $problems {
    puts "IR PEAK FAIL: $problem"
}
if {[llength $problems] == 0} {
    puts [format "IR PEAK PASS: both rails within %.1f mV at 1.25 times the workload's power (estimate)" $limit_mv]
}
