# Shared by both modes, sourced after their clocks and case analysis

# clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built once the tree exists and sources the SDC again, so from then on the clocks are
# propagated and the port budgets count from the measured mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port groups
set stream_in        [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set stream_in_ready  [get_ports s_axis_tready]
set stream_out       [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set stream_out_ready [get_ports m_axis_tready]
set bus_in           [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                 s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set bus_out          [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set resets           [get_ports {rst_n s_axil_aresetn}]

# Chains 0 to 6 shift in clk and chain 7 in s_axil_aclk, so each scan port is timed against its own chain's clock.
# The enables reach both domains and are timed against clk, which clocks nearly every flop and every clock gate.
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_en scan_mode}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_scan_in      [get_ports {scan_in[7]}]
set bus_scan_out     [get_ports {scan_out[7]}]

# drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM model limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner, and the flow
# reads a copy of the model without it. We hold every net, those pins included, to the 0.5 ns that the model gives
# its other inputs.
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# resets
# Both resets assert without a clock and are released through wf_reset_sync in each clock that they reach, and
# while scan_mode is 1 they go straight to every flop. One core period bounds the release, and hold is cut because
# an asynchronous assertion has no edge to hold against.
set_max_delay -ignore_clock_latency 13.333 -from $resets
set_false_path -hold -from $resets

# register crossing, request side
# The request level enters a two-flop wf_sync in clk. One core period keeps its arrival well inside the two
# synchronizer cycles, and there is no common edge to hold against. Only the data pin is named, so that the scan
# path and the reset of the first stage keep their own checks.
set request_first [get_pins *u_request_sync*stage1*/D]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks s_axil_aclk] -to $request_first
set_false_path -hold -from [get_clocks s_axil_aclk] -to $request_first

# The held address, write data and strobes stay unchanged from before the request rises until the acknowledge has
# been seen, and the core reads them only on the strobe that follows the synchronized request. One core period
# keeps them settled before that strobe, and hold has no meaning for data that does not move.
set access_held [get_cells {*u_reg_cdc*held_write* *u_reg_cdc*held_address* *u_reg_cdc*held_wdata* *u_reg_cdc*held_wstrb*}]
set_max_delay -ignore_clock_latency 13.333 -from $access_held -to [get_clocks clk]
set_false_path -hold -from $access_held -to [get_clocks clk]

# register crossing, acknowledge side
# The acknowledge level enters a two-flop wf_sync in s_axil_aclk, bounded and cut like the request.
set acknowledge_first [get_pins *u_acknowledge_sync*stage1*/D]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# The response is loaded on the core strobe and stays unchanged while the acknowledge is high, and the slave takes it
# only after the synchronized acknowledge, two s_axil_aclk cycles later at the earliest. One core period keeps it
# settled, and hold has no meaning for data that does not move.
set response_held [get_cells {*u_reg_cdc*held_rdata* *u_reg_cdc*held_error*}]
set_max_delay -ignore_clock_latency 13.333 -from $response_held -to [get_clocks s_axil_aclk]
set_false_path -hold -from $response_held -to [get_clocks s_axil_aclk]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival s_axil_aclk]
