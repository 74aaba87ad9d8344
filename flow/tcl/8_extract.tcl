read_db $::env(FLOW_BUILD)/08_route.odb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)

# EXTRACTION
# extract_parasitics drops the router's patch wires from the database it
# works on (run 015 lost 23 wires and broke corner spacing so), so it runs in
# a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/08_route.spef
