read_db $::env(CHECK_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# CORNERS
source $platform_dir/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# TREE
set ::clock_tree_built 1
set concealer_mode func
source flow/concealer.sdc
set_propagated_clock [all_clocks]
source scripts/report_clock_tree.tcl
if {$clock_tree_failures} {
    puts "clock tree: $clock_tree_failures figures over their limits"
    exit 1
}
