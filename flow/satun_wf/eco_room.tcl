# Room for the kit update's swaps
# The kit update bans the x1 mux2, mux4, xor2 and xnor2, and its ECO swaps each for the x2 cell, which for
# xor2 and xnor2 is 2.76 um (6 sites) wider. With every other cell locked, the ECO's legalization moved
# 1,708 cells 20 um or more, most out of the west read gap, and its global route then crossed the west
# SRAM column in 6,337 GCells (runs b6 and b7 on f11). So every legalization of the frozen design keeps
# the difference free to the right of each such cell. On f11's final database this moved 8,450 cells,
# 7 of them over 20 um; the swaps then moved none, and the ECO's global route had 27 congested GCells
# against 6,337 (trial p1).
proc reserve_eco_room {} {
  set db [ord::get_db]
  set site_width [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site_width getWidth]
  foreach {banned replacement} {
    sky130_fd_sc_hd__mux2_1  sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux4_1  sky130_fd_sc_hd__mux4_2
    sky130_fd_sc_hd__xor2_1  sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__xnor2_1 sky130_fd_sc_hd__xnor2_2
  } {
    set from [$db findMaster $banned]
    set to [$db findMaster $replacement]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "reserve_eco_room: no master $banned or $replacement"
    }
    set sites [expr {int(ceil(double([$to getWidth] - [$from getWidth]) / $site_width))}]
    if {$sites > 0} {
      set_placement_padding -masters $banned -right $sites
    }
  }
}
