# Clock trees for clk and s_axil_aclk, then setup and hold repair against the propagated clocks

source flow/lib/setup.tcl

load_stage scan_stitch
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_corners {stage label} {
  set summary [open [report_file $stage summary.txt] a]
  foreach corner $::corners {
    set line [format "%-12s %-14s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $summary $line
    puts $line
  }
  close $summary
}

# Tree
# The tree uses clkbuf_8 and clkbuf_16 only, so that the kit update, which bans the clkdlybuf4s cells,
# leaves it untouched. The tree builder's own rules are left off because repair after the tree stops
# on them (ODB-0445).
file delete [report_file cts summary.txt]
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
report_cts -out_file [report_file cts cts.txt]

# Port buffers
# The tree builder puts each root buffer at the centre of its sinks, so the port, modelled as a buf_2,
# would drive over a millimetre of wire at 2.4 ns of slew. A clkbuf_16 beside each clock pin takes it.
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach port {clk s_axil_aclk} {
  lassign [box_microns [[[ord::get_db_block] findBTerm $port] getBBox]] x0 y0 x1 y1
  set x [expr {min(max(($x0 + $x1) / 2, $core_x0 + 2.0), $core_x1 - 2.0)}]
  set y [expr {min(max(($y0 + $y1) / 2, $core_y0 + 1.0), $core_y1 - 1.0)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_buffer
}

detailed_placement

# Constraints against the built tree
# The SDC propagates the clocks and moves the port budgets to the mean arrival once clock_tree_built is
# set, so it is read again before any repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_corners cts tree

# Repair at both corners
# Hold is repaired with 0.1 ns to spare, because estimated parasitics read hold optimistically against
# the extracted layout.
repair_timing -setup -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts repaired
report_design_area
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file cts setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file cts hold_$corner.txt]
}

save_stage cts
