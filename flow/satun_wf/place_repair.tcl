# Electrical repair and a first setup repair on the global placement

source flow/lib/setup.tcl

load_stage place_global
set_routing_layers -signal met1-met4 -clock met3-met4

# Fences
# Repair and clock buffers and antenna diodes join no group, and the legalizer keeps every cell
# outside a group out of any fence, inclusive ones too, so a buffer that repair drops in a gap
# cannot be placed. The fences have done their work once global placement has spread the cells,
# and are removed before any repair.
foreach fence [[ord::get_db_block] getRegions] {
  foreach group [$fence getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $fence
}

# Placement buffers
# Timing-driven placement keeps the buffers of its trial repairs (about 11,600 named place*), and it
# placed them while the write channels had no rows, so those on the write faces of row C stood in the
# west strip beside row B and their nets crossed it (run g5). They are removed, and repair buffers the
# nets again on the final rows.
set placement_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^place[0-9]+$} [$inst getName]] && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
    lappend placement_buffers [$inst getName]
  }
}
puts "place_repair: removing [llength $placement_buffers] placement buffers"
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}

estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Setup repair sizes the slow fa_1 chains of the multiplier trees and removes the wire buffers in
# front of far registers. Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -max_passes 10

report_design_area
save_stage place_repair
