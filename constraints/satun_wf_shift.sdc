# satun_wf scan shift

# clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name s_axil_aclk -period $shift_period [get_ports s_axil_aclk]

# Shift holds the scan enable and the test mode at 1, which opens every clock gate, bypasses the reset
# synchronizers and keeps the SRAMs deselected.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] satun_wf_common.tcl]

# every timed port gets 40% of the period both ways
set shift_budget [expr {0.4 * $shift_period}]

# clk ports
foreach ports [list $stream_in $stream_out_ready $core_scan_in] {
  set_input_delay {*}$core -min 0.0 $ports
  set_input_delay {*}$core -max $shift_budget $ports
}
foreach ports [list $stream_in_ready $stream_out $core_scan_out] {
  set_output_delay {*}$core -min 0.0 $ports
  set_output_delay {*}$core -max $shift_budget $ports
}

# s_axil_aclk ports
foreach ports [list $bus_in $bus_scan_in] {
  set_input_delay {*}$bus -min 0.0 $ports
  set_input_delay {*}$bus -max $shift_budget $ports
}
foreach ports [list $bus_out $bus_scan_out] {
  set_output_delay {*}$bus -min 0.0 $ports
  set_output_delay {*}$bus -max $shift_budget $ports
}
