set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set macro_names {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28}

# LIBRARIES
# Setup is closed at the slow corner, so the stages load its views only.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
    }
}
foreach macro $macro_names {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
