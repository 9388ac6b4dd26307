# Detailed route on the global route's guides, antenna rounds, and timing on extracted parasitics

source flow/lib/setup.tcl

load_stage route_repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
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

proc report_summary {line} {
  set summary [open [report_file route_detail summary.txt] a]
  puts $summary $line
  close $summary
  puts "route_detail: $line"
}
file delete [report_file route_detail summary.txt]

# Detailed route
# 40 iterations in place of 64: in run r2 the count stood at 8 from the 24th iteration to the 62nd.
# Markers are written after every iteration, so that a run stopped early still shows where they are.
# ROUTE_DETAIL_END_ITER sets another limit for a run that has to end by a given time.
set end_iteration [expr {[info exists ::env(ROUTE_DETAIL_END_ITER)] ? $::env(ROUTE_DETAIL_END_ITER) : 40}]
detailed_route -output_drc [report_file route_detail drc.rpt] -droute_end_iter $end_iteration \
  -drc_report_iter_step 1
set markers [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [report_file route_detail antennas.txt]]
report_summary "round 0: $markers router markers, $antenna_nets antenna nets"

# Antenna rounds
# Diodes go in where the detailed wires still break the ratio, and the touched nets are routed again.
# Two rounds at most (ROUTE_DETAIL_ANTENNA_ROUNDS), because each one costs another pass of the router's
# first iterations.
set rounds [expr {[info exists ::env(ROUTE_DETAIL_ANTENNA_ROUNDS)] ? $::env(ROUTE_DETAIL_ANTENNA_ROUNDS) : 2}]
set round 0
while {$antenna_nets > 0 && $round < $rounds} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5
  detailed_route -output_drc [report_file route_detail drc.rpt] -droute_end_iter $end_iteration
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [report_file route_detail antennas.txt]]
  report_summary "round $round: $markers router markers, $antenna_nets antenna nets"
}
check_placement

# Markers by type
set types [dict create]
set channel [open [report_file route_detail drc.rpt] r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
    dict incr types $type
  }
}
close $channel
dict for {type count} $types {
  report_summary [format "marker %-30s %d" $type $count]
}
report_summary "router markers $markers"
report_summary "antenna nets $antenna_nets"

# Routed database
# Written before extraction, which drops the router's patches. With markers left, the database is kept
# under another name for the DRC viewer and the stage fails below, unless ROUTE_DETAIL_KEEP_MARKERS=1
# asks for a pass to go on to sign-off, whose DRC then reports them.
set keep_markers [expr {[info exists ::env(ROUTE_DETAIL_KEEP_MARKERS)] && $::env(ROUTE_DETAIL_KEEP_MARKERS)}]
if {$markers > 0 && $keep_markers} {
  report_summary "WARNING $markers router markers kept in the routed database (ROUTE_DETAIL_KEEP_MARKERS=1)"
  save_stage route_detail
} elseif {$markers > 0} {
  file delete [stage_path route_detail]
  write_db $build/route_detail/${block}_markers.odb
} else {
  save_stage route_detail
}

# Timing on extracted parasitics
# The kit's extraction rules are for one process corner, so both timing corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_detail/$block.spef
foreach corner $corners {
  read_spef -corner $corner $build/route_detail/$block.spef
}
report_corners route_detail extracted
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_detail setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_detail hold_$corner.txt]
}

if {$markers > 0 && !$keep_markers} {
  error "route_detail: $markers router markers remain, database kept as $build/route_detail/${block}_markers.odb"
}
exit
