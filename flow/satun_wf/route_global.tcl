# Global route and congestion picture, run under the offscreen GUI so that the
# congestion heat map can be saved. The clock nets and row C's read data are routed already
# (flow/satun_wf/route_clock.tcl), and their wires stay.

source flow/lib/setup.tcl

load_stage route_clock
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source flow/satun_wf/eco_room.tcl
reserve_eco_room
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
file delete [report_file route_global summary.txt] [report_file route_global congestion.rpt]

# Layer adjustments
# Set here and not before placement, because the placer reads them too and packs cells to make room.
# On the rows aligned to the GCell grid, 0.45 and 0.35 on met1 and met2 overflowed only at the CORDIC
# and register-file spots (run e1: 122); 0.35, 0.3 and 0.15 on met3 routed without overflow and gave
# the detailed router a third fewer markers in its first three passes than 0.25, 0.2 and 0.1 (run e3
# against r4: 27,773 against 39,804 after the third). met3 then went to 0.1: with the tree stage's 300 um
# wire limit (run f12) the route overflowed by one track in 6 horizontal GCells of the east strip
# (x 1684 to 1732 um, y 449 to 531 um), which skips the route's antenna and timing repair. With met3 at
# 0.1 it had none (trial g13; met1 at 0.3 also had none, but met3 is the low-resistance layer that the
# long nets should take). On f18's rebuilt placement, 0.1 on met3 and met4 left one GCell over: the
# west read gap was full on every layer for the address generator's net21165 (143 um between its pins),
# which went round the die's southwest corner and met bank 0's csb0 pin on met4, where the macro leaves
# one track (30 and 100 extra iterations ended the same). With met3 and met4 unadjusted, which are 36%
# and 21% used, the route had no overflow and 2.5% less wire (trial t22b).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# The nets without wires, on the capacity that the first nets' wires leave
set routed 0
set to_route 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    grt::add_net_to_route $net
    incr to_route
  }
}
puts "route_global: $to_route nets to route, $routed routed already"

# The route is kept when overflow remains, so that the map and the report show where, and the stage
# then stops.
global_route -congestion_iterations 30 -congestion_report_file [report_file route_global congestion.rpt] \
  -allow_congestion -verbose
set overflow 0
if {[file exists [report_file route_global congestion.rpt]]} {
  set channel [open [report_file route_global congestion.rpt] r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $channel
}
puts "route_global: $overflow congested GCells"

# Congestion picture
if {[gui::enabled]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
  save_image -resolution 2.0 -area [list $x0 $y0 $x1 $y1] [report_file route_global congestion.png]
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

estimate_parasitics -global_routing
report_corners route_global routed
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_global setup_routed_$corner.txt]
}

# Antennas
# Left to the detailed route's antenna rounds. With the first nets' wires in the database, repair_antennas
# takes the detailed wires as its source and stops with signal 11 in its first diode insertion on a net
# that has only a global route (run f14's first start, 466 violations found; trial gc4 the same after
# 928 diodes). Timing repair therefore sees no diodes here; the ECO round repairs on extracted parasitics
# after the antenna rounds.

# Overflow left over is written down and the stage goes on, so that the detailed router, whose
# markers sign-off judges, works on it. ROUTE_GLOBAL_STRICT=1 stops here instead.
if {$overflow > 0} {
  set message "route_global: overflow in $overflow GCells, listed in [report_file route_global congestion.rpt]"
  set summary [open [report_file route_global summary.txt] a]
  puts $summary $message
  close $summary
  if {[info exists ::env(ROUTE_GLOBAL_STRICT)] && $::env(ROUTE_GLOBAL_STRICT)} {
    error $message
  }
  puts "WARNING $message"
}

check_placement

estimate_parasitics -global_routing
report_corners route_global final
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_global setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_global hold_$corner.txt]
}

save_stage route_global
exit
