read_db $::env(FLOW_BUILD)/09_final.odb
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $flow_build/views

# LIBRARIES
# One corner a session, since a timing model written with several corners
# loaded takes the slow corner's delays into the fast view.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # The kit links the RVT simple cells' FF view under two names.
        set view_files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
        read_liberty [lindex $view_files 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# PARASITICS
# extract_parasitics fills the database but not the timer, so the SPEF is
# read back. Run 019's models were written without it and had no wire delay.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $views
write_spef $views/concealer_$corner.spef
read_spef $views/concealer_$corner.spef

# TIMING MODEL
# The functional constraints, with ideal edges at the inputs. The SDC's
# driving cell is kept off, because on the clock port it would add its delay
# to every arc, and set_drive does not remove it. The port loads go to 0
# before the first timing query, because write_timing_model adds them to
# every load of its output tables, and a later set_load was missed in trials
# on run 019. The model is nominal: write_timing_model leaves the derates
# out of the setup and hold arcs but keeps the data part of them in the
# clock-to-output arcs, so the derates are taken off, as is the clock
# uncertainty, and the top applies its own.
set concealer_mode func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/concealer.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# The top constraints' port budgets count from the registers nearest the
# mean clock arrival, found here on nominal delays.
if {$corner eq "TT"} {
    set ::clock_tree_built 1
    set references {}
    foreach clock {clk axi_clk} {
        lassign [at_mean_arrival $clock] -> name -> pin
        dict set references $clock [list -clock $name -reference_pin "\[get_pins {[sta::get_full_name $pin]}\]"]
    }
}

write_timing_model -library_name concealer_$corner $views/concealer_$corner.lib

# The model takes the bump pads for signal inputs, so each becomes a pg_pin
# on its rail, as in the abstract.
set channel [open $views/concealer_$corner.lib]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text line indent voltage]} {
    error "no nominal voltage in the model"
}
set text [string map [list $line "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"] $text]
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set start [string first "pin(\"$name\") \{" $text]
    set end [string first "\}" $text $start]
    if {$start < 0} {
        error "supply pin $name is not in the model"
    }
    set group "pg_pin(\"$name\") \{\n      voltage_name : \"[[$bterm getNet] getName]\";\n      pg_type : [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}];\n    \}"
    set text [string replace $text $start $end $group]
}
set channel [open $views/concealer_$corner.lib w]
puts -nonewline $channel $text
close $channel

if {$corner ne "TT"} {
    exit
}

# ABSTRACT
# write_abstract_lef covers every layer in use, pads and pins included, so
# its obstructions are replaced by the die outline on M1 to M9 less each pin
# and bump pad, widened by the layer's spacing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc micron {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# The box less the holes as rectangles, cut in slabs along the axis (x or y)
# and merged where neighbouring slabs match.
proc uncovered {box holes axis} {
    lassign $box x1 y1 x2 y2
    if {$axis eq "y"} {
        set flipped {}
        foreach hole $holes {
            lassign $hole a b c d
            lappend flipped [list $b $a $d $c]
        }
        set rectangles {}
        foreach rectangle [uncovered [list $y1 $x1 $y2 $x2] $flipped x] {
            lassign $rectangle a b c d
            lappend rectangles [list $b $a $d $c]
        }
        return $rectangles
    }
    set cuts [list $x1 $x2]
    foreach hole $holes {
        lassign $hole a b c d
        lappend cuts [expr {max($x1, min($x2, $a))}] [expr {max($x1, min($x2, $c))}]
    }
    set cuts [lsort -integer -unique $cuts]
    set rectangles {}
    set open {}
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole a b c d
            if {$a <= $left && $c >= $right && $d > $y1 && $b < $y2} {
                lappend spans [list [expr {max($b, $y1)}] [expr {min($d, $y2)}]]
            }
        }
        set intervals {}
        set bottom $y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                lappend intervals [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y2} {
            lappend intervals [list $bottom $y2]
        }
        set next {}
        foreach interval $intervals {
            if {[dict exists $open $interval]} {
                dict set next $interval [dict get $open $interval]
            } else {
                dict set next $interval $left
            }
        }
        dict for {interval start} $open {
            if {![dict exists $next $interval] || [dict get $next $interval] != $start} {
                lappend rectangles [list $start [lindex $interval 0] $left [lindex $interval 1]]
            }
        }
        set open $next
    }
    dict for {interval start} $open {
        lappend rectangles [list $start [lindex $interval 0] $x2 [lindex $interval 1]]
    }
    return $rectangles
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes $box
                }
            }
            if {![llength $shapes]} {
                continue
            }
            # A bump pad's strips and the gaps between them are left open as one.
            set x1 [tcl::mathfunc::min {*}[lmap box $shapes {$box xMin}]]
            set y1 [tcl::mathfunc::min {*}[lmap box $shapes {$box yMin}]]
            set x2 [tcl::mathfunc::max {*}[lmap box $shapes {$box xMax}]]
            set y2 [tcl::mathfunc::max {*}[lmap box $shapes {$box yMax}]]
            lappend holes [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
    }
    set by_x [uncovered $outline $holes x]
    set by_y [uncovered $outline $holes y]
    set rectangles [expr {[llength $by_x] <= [llength $by_y] ? $by_x : $by_y}]
    append obstructions "    LAYER $name ;\n"
    foreach rectangle $rectangles {
        append obstructions "      RECT [join [lmap value $rectangle {micron $value}]] ;\n"
    }
    puts "views: $name obstruction in [llength $rectangles] rectangles around [llength $holes] pins"
}
append obstructions "  END\n"

write_abstract_lef -bloat_occupied_layers $views/concealer_written.lef
set channel [open $views/concealer_written.lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND concealer" $text]
if {$start < 0 || $end < $start} {
    error "no obstruction section in the written abstract"
}
set channel [open $views/concealer.lef w]
puts -nonewline $channel "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 1}] end]"
close $channel
file delete $views/concealer_written.lef

# NETLIST
write_verilog $views/concealer.v

# TOP CONSTRAINTS
# flow/concealer.sdc is run for each mode in an interpreter of its own whose
# constraint commands write themselves out with their values filled in, each
# after the comment that stands above it in the source.
set kept {set_units create_clock set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
set exceptions {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
set dropped {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_max_fanout}

set channel [open flow/concealer.sdc]
set source_lines [split [read $channel] "\n"]
close $channel

# The comment block above a line, across the commands of its paragraph.
proc reason {line} {
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {[string match "#*" $text]} {
            set comment [linsert $comment 0 $text]
        } elseif {[llength $comment] || $text eq ""} {
            break
        }
    }
    return $comment
}

proc sdc_word {text} {
    if {[regexp {[\s\[\]$]} $text]} {
        return "{$text}"
    }
    return $text
}

# Every object that a written command names must be found in the block.
proc resolve {query} {
    utl::teeStringBegin
    set found [eval [string range $query 1 end-1]]
    set messages [utl::teeStringEnd]
    if {![llength $found] || [string trim $messages] ne ""} {
        error "$query matches nothing in the block: $messages"
    }
}

foreach mode {func capture shift} {
    set recorder [interp create]
    $recorder eval [list proc sdc_word {text} [info body sdc_word]]
    $recorder eval {
        set commands {}
        set queries {}
        proc query {kind args} {
            set text "\[$kind [join [lmap arg $args {sdc_word $arg}]]\]"
            lappend ::queries $text
            return $text
        }
        foreach kind {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
            proc $kind {args} "query $kind {*}\$args"
        }
        proc record {name arguments} {
            for {set level [info frame]} {$level > 0} {incr level -1} {
                set frame [info frame $level]
                if {[dict exists $frame file] && [file tail [dict get $frame file]] eq "concealer.sdc"} {
                    lappend ::commands [list [dict get $frame line] $name $arguments]
                    return
                }
            }
            error "$name is not called from flow/concealer.sdc"
        }
        rename source tcl_source
        proc source {file} {
            if {$file ne "/opt/signoff/sdc.tcl"} {
                uplevel 1 [list tcl_source $file]
            }
        }
    }
    foreach name [concat $kept $dropped] {
        $recorder eval [list proc $name {args} "record $name \$args"]
    }
    $recorder eval [list proc at_mean_arrival {clock} "return \[dict get [list $references] \$clock\]"]
    $recorder eval [list set concealer_mode $mode]
    $recorder eval {tcl_source flow/concealer.sdc}
    set commands [$recorder eval {set commands}]
    set queries [$recorder eval {set queries}]
    interp delete $recorder

    foreach query [lsort -unique $queries] {
        resolve $query
    }
    dict for {clock reference} $references {
        resolve [lindex $reference 3]
    }

    set text "# Generated by flow/tcl/10_views.tcl from flow/concealer.sdc for the $mode mode.\n"
    append text "# Clock uncertainty, derates, input drivers and output loads are the top's own and are left out.\n"
    set last_reason {}
    foreach command $commands {
        lassign $command line name arguments
        if {$name in $dropped} {
            continue
        }
        set comment [reason $line]
        if {$name in $exceptions && ![llength $comment]} {
            error "$name on line $line of flow/concealer.sdc has no written reason"
        }
        if {[llength $comment] && $comment ne $last_reason} {
            append text "\n[join $comment \n]\n"
            set last_reason $comment
        }
        set words [lmap argument $arguments {
            expr {[string match {\[*\]} $argument] ? $argument : [sdc_word $argument]}
        }]
        append text "$name [join $words]\n"
    }
    set channel [open $views/concealer_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "views: concealer_$mode.sdc, [llength $commands] commands"
}
