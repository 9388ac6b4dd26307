# Electrical repair and a first setup repair on the global placement

source flow/lib/setup.tcl

load_stage place_global
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Setup repair sizes the slow fa_1 chains of the multiplier trees and removes the wire buffers in
# front of far registers. Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -max_passes 10

report_design_area
save_stage place_repair
