set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $views/concealer_$mode.sdc
set netlist $views/concealer.v
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

foreach file [list $sdc $netlist] {
    if {![file readable $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# NETLIST
# The hand-off netlist with one corner's Liberty, as the top reads it. The
# fillers and tap cells have no Liberty view and are left as black boxes.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
}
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
read_verilog $netlist
link_design concealer

# CONSTRAINTS
# Any message from the reader fails the check, because OpenSTA only warns
# about a name that matches nothing and then drops that constraint.
utl::teeStringBegin
set stopped [catch {read_sdc $sdc} error]
set messages [string trim [utl::teeStringEnd]]
if {$stopped} {
    fail "reading [file tail $sdc] stopped: $error"
}
foreach line [split $messages "\n"] {
    fail "reading [file tail $sdc]: $line"
}
if {!$stopped && $messages eq ""} {
    pass "[file tail $sdc] read without a message"
}

# COVERAGE
# Every input but the clocks carries an input delay and every output an
# output delay in every mode. Registers must be clocked and every endpoint
# constrained.
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    set objects [lrange $problem 1 end]
    set shown [lrange $objects 0 4]
    if {[llength $objects] > 5} {
        lappend shown "and [expr {[llength $objects] - 5}] more"
    }
    regsub {^Warning: (.*)\.$} [lindex $problem 0] {\1} message
    fail "$message: [join $shown {, }]"
}
if {![llength $problems]} {
    pass "[llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs constrained, no unclocked register and no unconstrained endpoint"
}

if {$failures} {
    puts "check_view_sdc: $failures failures in $mode at $corner"
    exit 1
}
puts "check_view_sdc: passed in $mode at $corner"
