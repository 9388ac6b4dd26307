# ECO on the routed database: electrical and setup repair on extracted parasitics, the touched nets and
# the nets of the detailed route's markers routed again, then one antenna round
#
# Sign-off on the detailed route (run s5) found slew and capacitance misses that no stage after the scan
# stitching repairs (scan hops to the chain ends, the SRAM data outputs) and setup misses in the CORDIC's
# first stage. The round follows the kit's ECO practice: incremental global route around the repairs,
# wires destroyed on every net whose pins changed or moved, and the detailed router on those nets only.
# Its first run (on run r5) repaired 1,174 slew, 147 capacitance and 21 fanout misses with 410 buffers
# and 1,027 resized cells, then stopped after 20 minutes in global_route -end_incremental with GRT-0232
# (7,146 nets to route again), so the finish stage does not read it yet. A second run with route_repair's
# adjustments (0.25, 0.2, 0.1, 0.1) stopped the same way, so the adjustments are not the cause.

source flow/lib/setup.tcl

load_stage route_detail
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set chip [ord::get_db_block]
set max_displacement {700 300}

proc report_corners {label} {
  set summary [open [report_file route_eco summary.txt] a]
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
  set summary [open [report_file route_eco summary.txt] a]
  puts $summary $line
  close $summary
  puts "route_eco: $line"
}
file delete [report_file route_eco summary.txt]

# Parasitics of the detailed route
foreach corner $corners {
  read_spef -corner $corner $build/route_detail/$block.spef
}
report_corners "before"
report_summary "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# Placement before the repair: master, origin and orientation of every instance
set placed [dict create]
foreach inst [$chip getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$chip getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -max_passes 40
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement $max_displacement
check_placement

# Nets to route again: pins added, removed or moved, and the nets named in the detailed route's markers
set changed_insts 0
set reroute [dict create]
foreach inst [$chip getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$chip getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
set marker_nets 0
set channel [open [report_file route_detail drc.rpt] r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$chip findNet [string map {\\ ""} $name]]
        if {$net eq "NULL"} {
          set net [$chip findNet $name]
        }
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
          dict set reroute [$net getName] 1
          incr marker_nets
        }
      }
    }
  }
}
close $channel
set destroyed 0
dict for {name -} $reroute {
  set net [$chip findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
report_summary "$changed_insts instances added, resized or moved; [dict size $reroute] nets to route again ($marker_nets from the markers), $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file [report_file route_eco congestion.rpt]
if {[file exists [report_file route_eco congestion.rpt]]} {
  error "route_eco: the incremental route left overflow, listed in [report_file route_eco congestion.rpt]"
}

# Detailed route of the open nets, then one antenna round
set end_iteration [expr {[info exists ::env(ROUTE_ECO_END_ITER)] ? $::env(ROUTE_ECO_END_ITER) : 20}]
detailed_route -output_drc [report_file route_eco drc.rpt] -droute_end_iter $end_iteration
set markers [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [report_file route_eco antennas.txt]]
report_summary "route: $markers router markers, $antenna_nets antenna nets"
if {$antenna_nets > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5
  detailed_route -output_drc [report_file route_eco drc.rpt] -droute_end_iter $end_iteration
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [report_file route_eco antennas.txt]]
  report_summary "antenna round: $markers router markers, $antenna_nets antenna nets"
}
check_placement

# Markers by type
set types [dict create]
set channel [open [report_file route_eco drc.rpt] r]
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
save_stage route_eco

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco/$block.spef
foreach corner $corners {
  read_spef -corner $corner $build/route_eco/$block.spef
}
report_corners extracted
report_summary "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_eco setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_eco hold_$corner.txt]
}
exit
