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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $views
write_spef $views/concealer_$corner.spef

# TIMING MODEL
# The functional constraints are used with ideal input drive, because a driving
# cell on the clock port would add its delay to every arc of the model.
set concealer_mode func
source flow/concealer.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name concealer_$corner $views/concealer_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/concealer.lef
    write_verilog $views/concealer.v
    write_sdc -no_timestamp $views/concealer.sdc
}
