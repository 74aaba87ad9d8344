set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set macro_names {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28}

# CORNERS
# From the tree on, setup is repaired at the slow corner and hold at both.
# The SRAM macros have a typical view only, which serves both corners. A
# report can load other corners, such as {typical TT}, by setting
# flow_corners first.
source $platform_dir/liberty_suppressions.tcl
if {![info exists flow_corners]} {
    set flow_corners {slow SS fast FF}
}
define_corners {*}[dict keys $flow_corners]
foreach {corner tag} $flow_corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # The kit links the RVT simple cells' FF view under two names.
            set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]]
            read_liberty -corner $corner [lindex $views 0]
        }
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
