set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/concealer_$corner.lib"}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# Both sides come from OpenSTA on the same database, parasitics, libraries
# and constraints, so they should agree. The tolerance is the sign-off
# rebuilt check's rule for Liberty figures, 1% or 0.5 ps, whichever is
# larger. In run 019 the setup and hold arcs agreed exactly, while the
# clock-to-output arcs came out up to 1.3 ps below the block's own paths,
# at the tables' own loads as well, which we did not trace further.
set tolerance 0.5
set tolerance_share 0.01
set load 4.0

# MODEL
# Pins, directions and every timing group with its tables, as
# {pin {related type {table {index values}}}}.
set pins {}
set pg_pins {}
set arcs {}
set channel [open $model]
set depth 0
set number 0
set pin ""
set pin_depth -1
set timing_depth -1
while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
        continue
    }
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
        set pin $name
        set pin_depth $depth
        dict set pins $pin direction ""
    } elseif {[regexp {^pg_pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
        lappend pg_pins $name
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{$} $text]} {
        set timing_depth $depth
        set related ""
        set type ""
        set tables {}
    } elseif {$timing_depth >= 0 && [regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;$} $text -> related]} {
    } elseif {$timing_depth >= 0 && [regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> type]} {
    } elseif {$timing_depth >= 0 && [regexp {^timing_sense\s*:\s*\w+\s*;$} $text]} {
    } elseif {$timing_depth >= 0 && [regexp {^(\w+)\s*\(\s*\w+\s*\)\s*\{$} $text -> table]} {
        dict set tables $table {index {} values {}}
    } elseif {$timing_depth >= 0 && [regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> field numbers]} {
        dict set tables $table [expr {$field eq "values" ? "values" : "index"}] [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^direction\s*:\s*(\w+)\s*;$} $text -> direction] && $pin ne ""} {
        dict set pins $pin direction $direction
    } elseif {$timing_depth < 0 && ([regexp {^[\w.]+\s*:\s*[^;]*;?$} $text] || [regexp {^\w+\s*\(.*\)\s*;$} $text] ||
                                    [regexp {^\w+\s*\(.*\)\s*\{$} $text] || $text eq "\}")} {
    } elseif {$text ne "\}"} {
        puts "FAIL $model line $number is not understood: $text"
        exit 1
    }
    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {$timing_depth >= 0 && $depth == $timing_depth} {
        dict lappend arcs $pin [list $related $type $tables]
        set timing_depth -1
    }
    if {$pin ne "" && $depth == $pin_depth} {
        set pin ""
    }
}
close $channel
if {$depth != 0 || ![dict size $pins]} {
    puts "FAIL $model does not close its groups or holds no pins"
    exit 1
}

# BLOCK
read_db $::env(CHECK_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set view_files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
        read_liberty [lindex $view_files 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_spef $views/concealer_$corner.spef

# The constraints under which the models are written: functional mode,
# propagated clocks, ideal input edges with no driving cell, no uncertainty
# and no derates. The loads are set before the first timing query, because
# a later set_load was missed in trials on run 019.
set concealer_mode func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/concealer.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# Each port is timed from or to the edge of its own clock at the clock pin.
proc port_clock {name} {
    foreach pattern [list s_axi_* axi_rst_n {scan_in\[16\]} {scan_out\[16\]}] {
        if {[string match $pattern $name]} {
            return axi_clk
        }
    }
    return clk
}
set clock_ports {clk axi_clk}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} {
        continue
    }
    dict set ports $name [get_property $port direction]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [port_clock $name] $port
    } else {
        set_output_delay 0 -clock [port_clock $name] $port
    }
}

# PORTS
set missing 0
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the model"
        incr missing
    } elseif {[dict get $pins $name direction] ne $direction} {
        fail "$name is [dict get $pins $name direction] in the model, $direction in the block"
        incr missing
    }
}
dict for {name fields} $pins {
    if {![dict exists $ports $name]} {
        fail "model pin $name is no port of the block"
        incr missing
    }
}
if {[lsort $pg_pins] ne [lsort $supplies]} {
    fail "the model's pg_pins differ from the block's [llength $supplies] bump pads"
    incr missing
}
if {!$missing} {
    pass "[dict size $ports] signal ports and [llength $supplies] bump pads, the same names and directions on both sides"
}

# The model's value of an arc: a scalar, or the table at the port load.
proc model_value {table} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {![llength $index]} {
        return [lindex $values 0]
    }
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] low_value [lrange $values 0 end-1] high_value [lrange $values 1 end] {
        if {$::load >= $low && $::load <= $high} {
            return [expr {$low_value + ($high_value - $low_value) * ($::load - $low) / ($high - $low)}]
        }
    }
    error "load $::load fF outside the table index $index"
}

# The block's setup or hold constraint at an input, or clock-to-output at an
# output, from its worst path; empty where no path exists.
proc block_value {name clock kind edge} {
    set clock_object [get_clocks $clock]
    switch $kind {
        setup { set paths [find_timing_paths -${edge}_from [get_ports $name] -to $clock_object -path_delay max -group_path_count 1] }
        hold { set paths [find_timing_paths -${edge}_from [get_ports $name] -to $clock_object -path_delay min -group_path_count 1] }
        late { set paths [find_timing_paths -from $clock_object -${edge}_to [get_ports $name] -path_delay max -group_path_count 1] }
        early { set paths [find_timing_paths -from $clock_object -${edge}_to [get_ports $name] -path_delay min -group_path_count 1] }
    }
    if {![llength $paths]} {
        return ""
    }
    set path_end [lindex $paths 0]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$kind in {late early}} {
        return $arrival
    }
    # The constraint counts from the capture clock's edge at the clock pin,
    # so it holds for a set_max_delay end too, as the model writes it.
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    return [expr {$kind eq "setup" ? $arrival + $margin - $latency : $latency + $margin - $arrival}]
}

# ARCS
set compared 0
set mismatched 0
set worst {setup 0.0 hold 0.0 late 0.0}
set spread 0.0
set spread_port none
set without {}
set model_kinds {setup_rising setup hold_rising hold rising_edge late}
dict for {name direction} $ports {
    if {$name in $clock_ports || ![dict exists $pins $name]} {
        continue
    }
    set found {}
    foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
        lassign $arc related type tables
        if {![dict exists $model_kinds $type]} {
            fail "$name has a $type arc, which this check does not compare"
            continue
        }
        dict set found [list $related [dict get $model_kinds $type]] $tables
    }
    set clocks [lsort -unique [concat [port_clock $name] [lmap key [dict keys $found] {lindex $key 0}]]]
    set kinds [expr {$direction eq "input" ? {setup hold} : {late}}]
    set any 0
    foreach clock $clocks {
        foreach kind $kinds {
            foreach edge {rise fall} {
                set own [block_value $name $clock $kind $edge]
                set key [list $clock $kind]
                set table_name [expr {$kind eq "late" ? "cell_$edge" : "${edge}_constraint"}]
                if {![dict exists $found $key]} {
                    if {$own ne ""} {
                        fail [format "%s %s to %s %s: %.2f ps in the block, no arc in the model" $name $edge $clock $kind $own]
                    }
                    continue
                }
                set any 1
                set tables [dict get $found $key]
                if {![dict exists $tables $table_name]} {
                    fail "$name $clock $kind arc has no $table_name table"
                    continue
                }
                set value [model_value [dict get $tables $table_name]]
                if {$own eq ""} {
                    fail [format "%s %s to %s %s: %.2f ps in the model, no path in the block" $name $edge $clock $kind $value]
                    continue
                }
                set difference [expr {abs($value - $own)}]
                set allowed [expr {max($tolerance, $tolerance_share * abs($own))}]
                dict set worst $kind [expr {max([dict get $worst $kind], $difference)}]
                incr compared
                if {$difference > $allowed} {
                    fail [format "%s %s to %s %s: model %.2f ps, block %.2f ps" $name $edge $clock $kind $value $own]
                    incr mismatched
                }
                if {$kind eq "late"} {
                    set early [block_value $name $clock early $edge]
                    if {$own - $early > $spread} {
                        set spread [expr {$own - $early}]
                        set spread_port $name
                    }
                }
            }
        }
    }
    if {!$any} {
        lappend without $name
    }
}
puts "check_timing_model: no arc on either side at [llength $without] ports: [join $without { }]"
puts [format "check_timing_model: the single clock-to-output arc is the late path, up to %.2f ps above the early one (%s)" $spread $spread_port]
puts [format "check_timing_model: largest difference %.3f ps in setup, %.3f ps in hold, %.3f ps in clock-to-output" \
    [dict get $worst setup] [dict get $worst hold] [dict get $worst late]]
if {!$compared} {
    fail "no arc compared"
} elseif {!$mismatched} {
    pass "$compared arcs at $corner agree within 1% or 0.5 ps"
}

# OpenSTA must read the model as a library.
if {[catch {read_liberty $model} message]} {
    fail "OpenSTA does not read $model: $message"
}

if {$failures} {
    puts "check_timing_model: $failures failures at $corner"
    exit 1
}
puts "check_timing_model: passed at $corner"
