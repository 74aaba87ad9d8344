foreach name {IR_DB IR_WORK IR_ACTIVITY FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir peak: $name is not set"
    }
}
set work $::env(IR_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
set macro_liberty [expr {[info exists ::env(IR_MACRO_LIBERTY)] && $::env(IR_MACRO_LIBERTY) eq "1"}]
foreach file [list $::env(IR_DB) $::env(IR_ACTIVITY) signoff/concealer.limits.toml {*}$spef] {
    if {![file isfile $file]} {
        error "ir peak: no file $file"
    }
}

# The grid is analysed at 1.25 times the workload's power.
set scale 1.25

read_db $::env(IR_DB)

# LIBRARIES
# Power is taken at the typical corner.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]]
        if {[llength $views] == 0} {
            error "ir peak: no TT Liberty for $group $vt"
        }
        read_liberty [lindex $views 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# CONSTRAINTS
source flow/tcl/constraints.tcl
read_constraints flow/concealer_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    puts "ir peak: parasitics from $spef"
} else {
    # The timer sees extracted parasitics only once they are read back (run
    # 019's database drew 40.1 mW of cells without, 47.1 mW with them).
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/concealer_TT.spef
    read_spef $work/concealer_TT.spef
    puts "ir peak: parasitics extracted from the database"
}
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "ir peak: unparsed parasitic annotation report:\n$annotation"
}
set drivers [llength [sta::network_leaf_instances]]
puts "ir peak: $unannotated drivers without parasitics"
if {$unannotated > 0.01 * $drivers} {
    error "ir peak: $unannotated drivers have no parasitics"
}

# ACTIVITY
set activity $::env(IR_ACTIVITY)
set scope ir_peak_tb/bench/dut
if {[string match *.vcd $activity]} {
    read_vcd -scope $scope $activity
} else {
    read_saif -scope $scope $activity
}
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
    if {[regexp {^\s*(saif|vcd)\s+(\d+)\s*$} $line -> kind count]} {
        incr annotated $count
    } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
        set unannotated $count
    }
}
if {$unannotated < 0 || $annotated + $unannotated == 0} {
    error "ir peak: unparsed activity annotation report:\n$annotation"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ir peak: activity from %s, %d of %d pins annotated (%.1f%%)" \
          $activity $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
    error [format "ir peak: only %.1f%% of the pins have activity from %s" $share $activity]
}

# MACRO ESTIMATES
# The macros have no power model, so each draws the specification's figure.
# With IR_MACRO_LIBERTY=1 the figure is added to the Liberty view's power
# instead, as signoff's ir check counts it.
set estimates {}
set limits [open signoff/concealer.limits.toml]
set section ""
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set estimates $master [expr {$milliwatts * 1e-3}]
    }
}
close $limits
if {[dict size $estimates] == 0} {
    error "ir peak: no \[power.macro_mw\] estimates in signoff/concealer.limits.toml"
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set totals {cell 0.0 macro 0.0 liberty 0.0}
set cells 0
set macros {}
set no_liberty {}
set table [open $work/instances.tsv w]
puts $table "instance\tmaster\tkind\tworkload_w\tanalysed_w"
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[$inst liberty_cell] eq "NULL"} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict incr no_liberty $master
        }
        continue
    }
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {![string is double -strict $watts] || $watts < 0} {
        error "ir peak: no power for [$db_inst getName] ($master): $watts"
    }
    if {[[$db_inst getMaster] isBlock]} {
        if {![dict exists $estimates $master]} {
            error "ir peak: macro $master has no power estimate"
        }
        dict set totals liberty [expr {[dict get $totals liberty] + $watts}]
        set watts [expr {[dict get $estimates $master] + ($macro_liberty ? $watts : 0.0)}]
        set kind macro
        dict incr macros $master
    } else {
        set kind cell
        incr cells
    }
    dict set totals $kind [expr {[dict get $totals $kind] + $watts}]
    puts $table "[$db_inst getName]\t$master\t$kind\t$watts\t[expr {$scale * $watts}]"
}
close $table
dict for {master count} $no_liberty {
    error "ir peak: $count instances of $master have no Liberty view"
}
if {$cells == 0 || [dict get $totals cell] <= 0} {
    error "ir peak: no standard cell power"
}

# SUMMARY
dict for {master count} $macros {
    puts [format "ir peak: %d %s at %.2f mW each (estimate)" $count $master [expr {1e3 * [dict get $estimates $master]}]]
}
set workload [expr {[dict get $totals cell] + [dict get $totals macro]}]
puts [format "ir peak: workload power %.2f mW: %d standard cells %.2f mW, macros %.2f mW (%s; their Liberty views give %.2f mW)" \
          [expr {1e3 * $workload}] $cells [expr {1e3 * [dict get $totals cell]}] [expr {1e3 * [dict get $totals macro]}] \
          [expr {$macro_liberty ? "estimate added to Liberty" : "estimate"}] [expr {1e3 * [dict get $totals liberty]}]]
puts [format "ir peak: analysed at %.2f times, %.2f mW" $scale [expr {1e3 * $scale * $workload}]]
