# satun_wf functional mode

# clocks
set core_period 13.333
set bus_period 26.666
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axil_aclk -period $bus_period [get_ports s_axil_aclk]

source [file join [file dirname [info script]] satun_wf_common.tcl]

# input stream
set_input_delay {*}$core -min 0.1 $stream_in
set_input_delay {*}$core -max 5.3 $stream_in
set_output_delay {*}$core -min 0.0 $stream_in_ready
set_output_delay {*}$core -max 5.3 $stream_in_ready

# output stream
set_output_delay {*}$core -min 0.0 $stream_out
set_output_delay {*}$core -max 6.0 $stream_out
set_input_delay {*}$core -min 0.1 $stream_out_ready
set_input_delay {*}$core -max 6.0 $stream_out_ready

# register bus
set_input_delay {*}$bus -min 0.1 $bus_in
set_input_delay {*}$bus -max 13.3 $bus_in
set_output_delay {*}$bus -min 0.0 $bus_out
set_output_delay {*}$bus -max 13.3 $bus_out

# corner-turn shape registers
# group_last_addr and last_row_start take the product of cfg_pulses and twice cfg_gates, about 12 ns of
# adders at ss. SHAPE changes only while ENABLE is 0 and the block is idle, and nothing reads the two
# registers at the two edges after a change (an assertion in wf_ct_addr checks this in every bench run),
# so the multiplies get two cycles and hold stays at the launch edge.
set shape_config [get_cells {*u_regs*cfg_pulses* *u_regs*cfg_gates*}]
set shape_products [get_cells {*u_ct_addr*group_last_addr* *u_ct_addr*last_row_start*}]
set_multicycle_path -setup 2 -from $shape_config -to $shape_products
set_multicycle_path -hold 1 -from $shape_config -to $shape_products

# scan ports, 40% of their clock's period
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_input_delay {*}$bus -min 0.0 $bus_scan_in
set_input_delay {*}$bus -max [expr {0.4 * $bus_period}] $bus_scan_in
set_output_delay {*}$bus -min 0.0 $bus_scan_out
set_output_delay {*}$bus -max [expr {0.4 * $bus_period}] $bus_scan_out
