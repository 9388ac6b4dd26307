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

# Delay chains
# The tree builder pads the free-running registers and the SRAM branches to its own estimate of the
# pipe gate's subtree, and overshoots by about 1 ns at the slow corner. Each chain of its delay buffers
# loses as many buffers as its latest sink arrives after the latest sink that no delay buffer feeds,
# counted at the chain's own delay per buffer and rounded up. Chains are taken from the root down, so
# that a chain below one that was shortened sees the new arrivals.
proc tree_output {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm GCLK]
  }
  if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
    return [$inst findITerm X]
  }
  return NULL
}

# Clock sinks below a net, each as {pin padded}, padded when a delay buffer lies on the way
proc clock_sinks {net {padded 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output ne "NULL"} {
      lappend found {*}[clock_sinks [$output getNet] [expr {$padded || [string match delaybuf_* [$inst getName]]}]]
    } else {
      lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $padded]
    }
  }
  return $found
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set output [[lindex $chain end] findITerm X]
      set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains [list [late_arrival "[[lindex $chain 0] getName]/A"] $chain]
  }
  return [lsort -real -index 0 $chains]
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set port_buffer [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
set target 0.0
foreach sink [clock_sinks [[$port_buffer findITerm X] getNet]] {
  lassign $sink pin padded
  if {!$padded} {
    set target [expr {max($target, [late_arrival $pin])}]
  }
}
set removed 0
foreach entry [delay_chains] {
  set chain [lindex $entry 1]
  set sinks [clock_sinks [[[lindex $chain end] findITerm X] getNet]]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {late_arrival [lindex $sink 0]}]]
  set per_buffer [expr {([late_arrival "[[lindex $chain end] getName]/X"] \
    - [late_arrival "[[lindex $chain 0] getName]/A"]) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, int(ceil(($late - $target) / $per_buffer))))}]
  if {$count > 0} {
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      remove_buffer $inst
      incr removed
    }
  }
  puts [format "delay chain at %s: %d buffers, latest sink %.3f ns against %.3f, %d removed" \
    [[lindex $chain 0] getName] [llength $chain] $late $target $count]
}
puts "delay chains: $removed buffers removed"
estimate_parasitics -placement
report_corners cts trimmed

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
