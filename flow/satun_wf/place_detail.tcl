# Legal placement

source flow/lib/setup.tcl

load_stage place_repair

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place_detail
