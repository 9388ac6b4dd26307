# Legal placement

source flow/lib/setup.tcl

load_stage place_repair

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair can drop a buffer far from a free site (up to 340 um when the write channels had no rows),
# so the legalizer may move a cell that far.
set max_displacement {700 300}
detailed_placement -max_displacement $max_displacement

# Legalizing moves cells far enough to push a few dozen nets over the slew limit (the SRAM write
# pins of bank 0 among them), so those are repaired on the legal placement and legalized again.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

save_stage place_detail
