# Clock nets and row C's read data, routed globally and in detail ahead of every other net
# Routed with the rest, the clock nets were sent round congestion: f13's global route took the second
# trunk stage (844 um between its pins) 2,933 um long and four capture feeds up to 3,671 um, and the
# detailed route kept those ways (0.87 ns of slew at tt at the pipe gate). Routed alone, every clock net
# stays straight, and the detailed router keeps the wires when it routes the rest (trial gc3: trunk
# 843 um, no register clock pin over 150 ps at tt). Row C's dout1 nets go with them: their pins face the
# north margin, and routed after the clock wires they overflowed the GCells at those pins (capacity 0,
# usage 1) in 13 places, which the detailed route cleared but which stop the global route's antenna
# repair and the timing repair after it. The stage fails on any marker or unrouted net.

source flow/lib/setup.tcl

load_stage cts
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source flow/satun_wf/eco_room.tcl
reserve_eco_room
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
file delete [report_file route_clock summary.txt]

set chip [ord::get_db_block]
set nets {}
foreach net [sta::find_all_clk_nets] {
  if {![$net isSpecial]} {
    lappend nets $net
  }
}
set clock_nets $nets
set clock_count [llength $nets]
set core_top [lindex [box_microns [$chip getCoreArea]] 3]
foreach macro [instances_of $sram_master] {
  if {[lindex [box_microns [$macro getBBox]] 3] < $core_top - 50.0} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set nets [lsort -unique $nets]
set data_count [expr {[llength $nets] - $clock_count}]
if {$clock_count == 0 || $data_count != 64} {
  error "route_clock: $clock_count clock nets and $data_count row C dout1 nets found, 64 expected"
}

# Double spacing on the long clock nets
# Most of a long clock net's capacitance is coupling to its neighbours: on trial gc3's extraction at ss,
# bank 3's capture feed (1,372 um) had 0.313 pF, 0.17 pF of it coupling, and a slew of 0.523 ns at the
# capture stage's input against the 0.5 ns clock slew limit. Twice the spacing on met3 and met4 roughly
# halves the coupling. It is given to the clock nets whose pins lie 1,000 um apart or more. Given to
# the 26 clock nets of 400 um or more, it overflowed the west read gap by one track (run f14's first
# start), where all six capture feeds, the trunk and the west branch leave the west branch node.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
create_ndr -name clock_spacing -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
set spaced {}
foreach net $clock_nets {
  if {[pin_span $net] >= 1000.0} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    lappend spaced [$net getName]
  }
}
set summary [open [report_file route_clock summary.txt] a]
puts $summary "double spacing on [llength $spaced] clock nets: [lsort $spaced]"
close $summary

foreach net $nets {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 30 -allow_congestion
detailed_route -output_drc [report_file route_clock drc.rpt] -droute_end_iter 20
set markers [drt::detailed_route_num_drvs]
set open 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}

set line "$clock_count clock nets and $data_count row C dout1 nets, $markers markers, $open without wires"
set summary [open [report_file route_clock summary.txt] a]
puts $summary $line
close $summary
puts "route_clock: $line"
set report [report_file route_clock wire_length.txt]
file delete $report
grt::create_wl_report_file $report 0
foreach net $nets {
  grt::report_net_wire_length $net 0 1 0 $report
}
if {$markers > 0 || $open > 0} {
  error "route_clock: $line"
}
save_stage route_clock
exit
