set_units -time ps -capacitance fF

# The mode comes from the file that sources this one, else from signoff.
if {![info exists concealer_mode]} {
    set concealer_mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$concealer_mode eq "shift"} {
    set clk_period 10000.0
    set axi_period 10000.0
} else {
    set clk_period 841.75
    set axi_period 1683.5
}
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk comes from the same source as clk at half rate, so it is a second
# clock with rising edges on every other clk edge and is timed against clk.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
if {$concealer_mode eq "func"} {
    # Functional use holds test_mode low, so the synchronized resets and the
    # clock gates are in charge.
    set_case_analysis 0 [get_ports test_mode]
    # Functional use keeps the scan muxes on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}
if {$concealer_mode eq "capture"} {
    # At-speed capture forces the synchronized resets off. The clock gates
    # take SE from scan_en, which is low, so they follow their enables.
    set_case_analysis 1 [get_ports test_mode]
    # Capture clocks the functional data into the scan flops.
    set_case_analysis 0 [get_ports scan_en]
}
if {$concealer_mode eq "shift"} {
    # Shift runs with the synchronized resets forced off as in capture.
    # scan_en is an input here, high while the chains shift, and holds every
    # clock gate open through its SE pin.
    set_case_analysis 1 [get_ports test_mode]
}

if {$concealer_mode eq "flow"} {
    # The flow leaves test_mode and scan_en free, so that the capture and shift
    # register paths are repaired together with the functional ones. Both
    # change only between shift cycles, so at the functional period their
    # paths are bound to the 10 ns shift period less its 2 ns port budget, as
    # the shift mode times scan_en.
    set_max_delay 8000 -from [get_ports {test_mode scan_en}]
    # test_mode is static in every mode that signoff times, so its hold is not
    # checked and no hold buffers go into its fanout tree. scan_en keeps its
    # hold check, as in the shift mode.
    set_false_path -hold -from [get_ports test_mode]
    # Repair splits wide nets, since the select registers of the matcher
    # fanned out to over 200 loads behind three buffers (run 015).
    set_max_fanout 32 [current_design]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

if {$concealer_mode eq "shift"} {
    set stream_in 2000
    set fill_in 2000
    set stream_out 2000
    set register_in 2000
    set register_out 2000
} else {
    set stream_in 340
    set fill_in 460
    set stream_out 380
    set register_in 840
    set register_out 840
}

# descriptors, neighbor ring and output
set stream_inputs [get_ports {desc_valid desc_last desc_data[*] nbr_valid nbr_last nbr_data[*] out_ready}]
set stream_outputs [get_ports {desc_ready nbr_ready fill_ready out_valid out_last out_data[*]}]
set_input_delay {*}$core_clock -max $stream_in $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_out $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# reference fill
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_clock -max $fill_in $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs

# AXI4-Lite
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_clock -max $register_in $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_out $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# test ports, chain 16 on axi_clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max $stream_in $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max $stream_out $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_input_delay {*}$register_clock -max $stream_in [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max $stream_out [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[16]}]

# RESETS
set_input_delay {*}$core_clock -max $stream_in [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max $stream_in [get_ports axi_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports axi_rst_n]

# rst_n and axi_rst_n are asynchronous to the block and are sampled only by
# the first stage of their own two-flop synchronizer. The wire to that stage
# is bounded to one period of its clock, and hold is not checked because the
# synchronizer absorbs any arrival.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
