# Global placement, timing-driven, with the routing layer adjustments left at zero

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl

load_stage pdn

# The placer reads global-route layer adjustments as congestion and inflates cells, which on a
# flat block with SRAMs packed the rest to 95%, so they are set only for routing. Routability mode
# stays off for the same reason.
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max > [report_file place_global worst_slack.txt]
puts [exec cat [report_file place_global worst_slack.txt]]

save_stage place_global
