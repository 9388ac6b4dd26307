# Timing repair on the global route
# The tree stage repairs against placement estimates, and the global route's wires cost the CORDIC
# paths about 0.5 ns more at ss (run g9: WNS -1.151 ns). A round is setup repair without the last
# gasp, then with it, hold repair with the tree stage's margin, legalization and the incremental
# route of the touched nets; on the database of run g9 one round took 46 s and reached -0.202 ns.
# A second round runs while setup still misses at ss. This is a stage of its own, on the saved
# global route: in the session of the antenna repair, repair_timing stopped with EST-0104.

source flow/lib/setup.tcl
source flow/satun_wf/capture.tcl

load_stage route_global
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source flow/satun_wf/eco_room.tcl
reserve_eco_room
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

proc report_corners {label} {
  set summary [open [report_file route_repair summary.txt] a]
  foreach corner $::corners {
    set line [format "%-12s %-14s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $summary $line
    puts $line
  }
  close $summary
}
file delete [report_file route_repair summary.txt] [report_file route_repair congestion.rpt]

estimate_parasitics -global_routing
report_corners "before"

# The incremental route stops on overflow (GRT-0232, even with -allow_congestion), so where the
# global route kept overflow the repair is skipped and written down.
set max_displacement {700 300}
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
set rounds [expr {$overflow == 0 ? 2 : 0}]
if {$overflow > 0} {
  set summary [open [report_file route_repair summary.txt] a]
  puts $summary "WARNING route_repair: skipped, because the global route has $overflow overflowing GCells"
  close $summary
  puts "WARNING route_repair: skipped, because the global route has $overflow overflowing GCells"
}
# Nets routed in detail already (flow/satun_wf/route_clock.tcl) keep their wires: the cells on them that
# the repair did not resize are locked while the repaired cells are legalized, and a net whose pins a repair still changed (a new pin,
# or a resized cell whose pin moved) loses its wire, so that the incremental route and the detailed route
# take it again. Unlocked, the legalization moved cells on 560 of the 646 routed nets (run f14's first
# start), and their wires would have gone to the global router.
proc wired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc wired_pins {} {
  set pins [dict create]
  foreach net [wired_nets] {
    set key {}
    foreach iterm [$net getITerms] {
      lappend key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY]]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

proc wired_masters {} {
  set masters [dict create]
  foreach net [wired_nets] {
    foreach iterm [$net getITerms] {
      dict set masters [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
  }
  return $masters
}

# Cells that the repair resized stay free, so that the legalizer can make room for their new width.
proc lock_wired_cells {masters} {
  set locked [dict create]
  foreach net [wired_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        dict set locked $name $inst
      }
    }
  }
  return [dict values $locked]
}

proc unwire_changed {before} {
  set chip [ord::get_db_block]
  set after [wired_pins]
  set count 0
  dict for {name key} $before {
    set net [$chip findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $after $name] || [dict get $after $name] ne $key} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Slew and load repair on the global route
# Nothing repaired slew and load between the tree stage's placement estimates and the detailed route,
# and f14's global route had 547 pins over the slew limit and 70 over the load limit at ss, most on
# nets that the route takes round the SRAMs and through the read gaps. The ECO round then repaired
# them on the routed database (631 pins on extracted parasitics), where its global router can only use
# what the wires left in place leave, and 19 of its nets came back 2,000 to 2,600 um long (s14: setup
# -19.173 ns at ss). Here the changed nets are routed again with the rest still global.
# repair_design on global-route parasitics stops with DPL-0036: the incremental router legalizes its
# new buffers itself, within 500 sites and 100 rows, which a buffer on a long wire over the write
# channels does not reach. So the global route's parasitics are written out and read back as SPEF, the
# repair times changed nets on placement estimates (as the ECO round does), and the buffers are legalized
# here at the wider displacement before the incremental route takes them. On f14's global route one
# pass took the misses from 547 and 70 to 89 and 0 (trial t15); a second pass repairs what the new
# routes of the changed nets show.
proc slew_summary {label} {
  set line [format "%-12s slew misses %d, capacitance misses %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set summary [open [report_file route_repair summary.txt] a]
  puts $summary $line
  close $summary
  puts $line
}

proc design_repair {pass max_displacement} {
  set wired [wired_pins]
  set masters [wired_masters]
  global_route -start_incremental
  set spef $::build/route_repair/global_route.spef
  foreach corner $::corners {
    file delete [file rootname $spef]_$corner.spef
  }
  estimate_parasitics -global_routing -spef_file $spef
  foreach corner $::corners {
    set file [file rootname $spef]_$corner.spef
    if {![file exists $file]} {
      error "route_repair: estimate_parasitics wrote no $file"
    }
    read_spef -corner $corner $file
  }
  est::set_parasitics_src placement
  rename ::design_is_routed ::global_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  set protected [protect_read_data]
  catch {repair_design -slew_margin 10 -cap_margin 10} message options
  unset_dont_touch $protected
  rename ::design_is_routed {}
  rename ::global_design_is_routed ::design_is_routed
  if {[dict get $options -code] != 0} {
    return -options $options $message
  }
  set locked [lock_wired_cells $masters]
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unwired [unwire_changed $wired]
  global_route -end_incremental -congestion_report_file [report_file route_repair congestion.rpt]
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  set summary [open [report_file route_repair summary.txt] a]
  puts $summary "design pass $pass: [llength $locked] cells on routed nets locked, wires of $unwired of\
    [dict size $wired] routed nets destroyed, their pins changed"
  close $summary
  slew_summary "design $pass"
  report_corners "design $pass"
  if {[file exists [report_file route_repair congestion.rpt]]} {
    error "route_repair: the incremental route left overflow, listed in [report_file route_repair congestion.rpt]"
  }
}

slew_summary "before"
if {$rounds > 0} {
  foreach pass {1 2} {
    design_repair $pass $max_displacement
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
      break
    }
  }
}

for {set round 1} {$round <= $rounds} {incr round} {
  set wired [wired_pins]
  set masters [wired_masters]
  global_route -start_incremental
  set protected [protect_read_data]
  # Setup is repaired to 0.6 ns on the global route's estimates, since the extraction of the routed
  # database costs the u_ct_addr adder chain about 0.6 ns more at ss: f15 stopped at +0.057 ns here
  # and measured -0.573 ns after its detailed route. On f15's global route the margin took the
  # estimate to +0.530 ns for 114 resized cells, 27 buffers and 2 clones (trial t16).
  repair_timing -setup -setup_margin 0.6 -skip_last_gasp -max_passes 10
  repair_timing -setup -setup_margin 0.6 -max_passes 40
  repair_timing -hold -hold_margin 0.1
  unset_dont_touch $protected
  set locked [lock_wired_cells $masters]
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unwired [unwire_changed $wired]
  set summary [open [report_file route_repair summary.txt] a]
  puts $summary "round $round: [llength $locked] cells on routed nets locked, wires of $unwired of\
    [dict size $wired] routed nets destroyed, their pins changed"
  close $summary
  global_route -end_incremental -congestion_report_file [report_file route_repair congestion.rpt]
  estimate_parasitics -global_routing
  report_corners "round $round"
  slew_summary "round $round"
  if {[file exists [report_file route_repair congestion.rpt]]} {
    error "route_repair: the incremental route left overflow, listed in [report_file route_repair congestion.rpt]"
  }
  if {[sta::worst_slack -corner [lindex $corners 0] -max] >= 0} {
    break
  }
}
check_placement

foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_repair setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file route_repair hold_$corner.txt]
}

save_stage route_repair
exit
