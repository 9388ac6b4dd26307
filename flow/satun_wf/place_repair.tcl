# Port buffers and electrical repair on the global placement

source flow/lib/setup.tcl

load_stage place_global
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

report_design_area
save_stage place_repair
