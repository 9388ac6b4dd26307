# Kit-update ECO on the frozen final database: banned cells swapped one for one, repair at the new RC,
# changed nets routed again. Run by eco/eco.sh, which names the start database (ECO_START) and the
# kit update's folder (ECO_KIT). Each step is a session of its own, as in the flow's ECO stage.

# The frozen design keeps 20% of slew and load to spare. At the new RC, repair works only on what
# breaks the limits with 5% to spare, so that the ECO changes as few cells as it can.
set ::eco_slew_margin 5
set ::eco_cap_margin 5
set ::eco_library 1
source flow/satun_wf/route_eco.tcl

foreach name {ECO_START ECO_KIT} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set start_time [clock seconds]
file mkdir $build/eco
file delete [report_file eco summary.txt] $build/eco/access_pins.txt $build/eco/placed.odb \
  $build/eco/changed_nets.txt $build/eco/guides_all.txt
# As in the flow's ECO stage, the detailed route runs to its own end with up to three antenna rounds,
# and the ECO fails on any marker.
set end_iteration 64
set antenna_rounds 3

# Parasitics at the kit update's rules, max RC at the slow corner and min RC at the fast one
set kit_rules [dict create \
  ss_100C_1v60 $::env(ECO_KIT)/rules.openrcx.sky130A.max.calibre \
  ff_n40C_1v95 $::env(ECO_KIT)/rules.openrcx.sky130A.min.calibre]
eco_extract_saved eco before $kit_rules $::env(ECO_START)

# Banned masters and their instances, counted in a proc because the count script sets a variable
# named block
set count_banned {
  proc count_banned {} {
    set ::kit_update $::env(ECO_KIT)
    source eco/banned_cells.tcl
    return [list $banned_masters $banned_total]
  }
}

# Swaps, repair at the new RC, legalization, and the changed nets routed again
# No rip-up around the global route's overflow here: with it, k14b added 9,305 nets to the 10,392 changed
# ones and its detailed route stood at 1,006 violations after 17 iterations in 102 minutes (6 threads);
# without it, k15n on f15 (1,464 congested GCells, 10,308 nets) stood at 828 after 17 iterations in 52
# minutes (7 threads).
eco_session eco round [string cat $count_banned [string map [list @END@ $end_iteration] {
  set ::eco_ripup_limit 1000000000
  read_db $::env(ECO_START)
  read_timing_views
  set_dont_use $dont_use_cells
  source $::env(ECO_KIT)/dont_use.tcl
  read_constraints
  source $::env(ECO_KIT)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  eco_route_settings
  remove_fillers
  eco_read_parasitics eco before
  lassign [count_banned] banned_masters banned_total
  eco_summary eco "banned cells before: $banned_total"
  eco_report_corners eco before
  eco_summary eco "antenna nets before: [check_antennas]"
  eco_snapshot

  # One-for-one replacements
  # xor2_2 and xnor2_2 are 2.76 um wider than the x1 cells and load their drivers about twice as
  # much, so the swapped cells are legalized and repaired with the rest below.
  set replacements {
    sky130_fd_sc_hd__mux2_1          sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux4_1          sky130_fd_sc_hd__mux4_2
    sky130_fd_sc_hd__xor2_1          sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__xnor2_1         sky130_fd_sc_hd__xnor2_2
    sky130_fd_sc_hd__clkdlybuf4s*_1  sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s*_2  sky130_fd_sc_hd__clkbuf_2
  }
  set swaps [open [report_file eco swaps.txt] w]
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned_masters} {
      continue
    }
    set replacement ""
    foreach {pattern name} $replacements {
      if {[string match $pattern $master]} {
        set replacement $name
        break
      }
    }
    if {$replacement eq "" || $replacement in $banned_masters || [[ord::get_db] findMaster $replacement] eq "NULL"} {
      error "eco: no allowed replacement for $master"
    }
    $inst swapMaster [[ord::get_db] findMaster $replacement]
    puts $swaps "[$inst getName] $master $replacement"
    dict incr swapped "$master -> $replacement"
  }
  close $swaps
  dict for {swap count} $swapped {
    eco_summary eco "swapped $swap: $count"
  }
  eco_report_corners eco swapped

  # Repair again once the changed cells are legal, because the locked neighbours can push a cell
  # far from where the first pass sized it (up to 405 um in run a2).
  foreach pass {1 2} {
    eco_repair 0.1 0.05
    eco_legalize detailed_placement -max_displacement {700 300}
  }
  check_placement
  lassign [eco_changes] counts nets
  eco_summary eco "instances: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized (swaps included), [dict get $counts moved] moved"
  set channel [open $::build/eco/changed_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  write_db $::build/eco/placed.odb
}]]

# Guides of the changed nets from a global route of every signal net
# Routed on the grid that the wires left (k16 on f16), the changed nets met 702 GCells without a free
# horizontal track in the address generator and the west read gap, and came back up to 2,487 um long
# for 176 um between their pins (u_ct_addr._2241_), 0.6 pF, and -17.4 ns of setup at ss. The global
# router counts every wire left in place as a full blockage, while the changed nets' own old wires,
# which held their room, are gone. On f18 with the swaps alone, that grid gave 108 congested GCells
# and 15 detoured nets; a global route of every signal net with the flow's layer adjustments (the
# clock nets keep their wires) gave 31 and none (trial exp on f18). So the guides come from such a
# route, and the detailed route then routes only the changed nets on them, among the wires left.
proc eco_guided_route {label end_iteration} {
  set channel [open $::build/eco/changed_nets.txt r]
  set count [llength [string trim [read $channel]]]
  close $channel
  if {$count == 0} {
    eco_summary eco "$label: no net to route again"
    file copy -force $::build/eco/placed.odb [stage_path eco]
    return
  }
  eco_session eco guides_$label {
  read_db $::build/eco/placed.odb
  eco_route_settings
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.3
  set channel [open $::build/eco/changed_nets.txt r]
  set changed [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
  }
  close $channel
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
    incr routed
  }
  set congestion [report_file eco congestion_guides.rpt]
  file delete $congestion
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set channel [open $congestion r]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr overflow
      }
    }
    close $channel
  }
  set detoured [eco_detoured eco [dict keys $changed] global]
  eco_summary eco "guides: $routed nets routed globally, $overflow congested GCells,\
    [llength $detoured] of [dict size $changed] changed nets detoured"
  write_guides $::build/eco/guides_all.txt
  }

  # Detailed route of the changed nets on their guides, with the nets of any pin that an earlier
  # attempt found without an access point
  eco_session eco route_$label [string map [list @END@ $end_iteration] {
  read_db $::build/eco/placed.odb
  eco_route_settings
  set channel [open $::build/eco/changed_nets.txt r]
  set nets [split [string trim [read $channel]] \n]
  close $channel
  set keep [dict create]
  foreach name [concat $nets [eco_access_nets eco]] {
    dict set keep $name 1
  }
  set destroyed 0
  dict for {name -} $keep {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # read_guides replaces the guides of every net, so the file holds the unchanged nets' own guides,
  # which the database keeps from the frozen route, and the new guides of the nets routed again
  write_guides $::build/eco/guides_kept.txt
  set guides [dict create]
  foreach {file taken} [list $::build/eco/guides_kept.txt 0 $::build/eco/guides_all.txt 1] {
    set channel [open $file r]
    set name ""
    while {[gets $channel line] >= 0} {
      if {$name eq ""} {
        set name $line
        set take [expr {[dict exists $keep $name] == $taken}]
        if {$take} {
          dict set guides $name ""
        }
        continue
      }
      if {$line eq ")"} {
        if {$take} {
          dict append guides $name ")\n"
        }
        set name ""
      } elseif {$take} {
        dict append guides $name "$line\n"
      }
    }
    close $channel
  }
  set guided 0
  dict for {name -} $keep {
    incr guided [dict exists $guides $name]
  }
  set channel [open $::build/eco/guides.txt w]
  dict for {name text} $guides {
    puts -nonewline $channel "$name\n$text"
  }
  close $channel
  eco_summary eco "[dict size $keep] nets to route again, $destroyed wires destroyed, $guided with guides"
  read_guides $::build/eco/guides.txt
  detailed_route -output_drc [report_file eco drc.rpt] -droute_end_iter @END@
  eco_summary eco "detailed route: [drt::detailed_route_num_drvs] router markers,\
    [check_antennas -report_file [report_file eco antennas.txt]] antenna nets"
  check_placement
  save_stage eco
}]
}
eco_guided_route round $end_iteration

eco_antenna_rounds eco $antenna_rounds $end_iteration
set markers [eco_report_route eco]

# Repair pass on the routed ECO, as in the flow's ECO round: repair on the extraction at the kit
# update's rules, the changed and detoured nets routed again, antenna rounds, and the pass kept only
# if it leaves no marker, setup and hold no worse where they miss, and no more slew and load misses.
set ::eco_rules $kit_rules
set kept [eco_measure eco state0 [stage_path eco]]
file copy -force [stage_path eco] $build/eco/state0.odb
file copy -force [report_file eco drc.rpt] $build/eco/state0_drc.rpt
file delete $build/eco/access_pins.txt
eco_session eco pass [string cat $count_banned {
  read_db [stage_path eco]
  read_timing_views
  set_dont_use $dont_use_cells
  source $::env(ECO_KIT)/dont_use.tcl
  read_constraints
  source $::env(ECO_KIT)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  eco_route_settings
  eco_read_parasitics eco state0
  eco_snapshot
  eco_upsize_slew_drivers eco
  foreach step {1 2} {
    eco_repair 0.1 0.05
    eco_legalize detailed_placement -max_displacement {700 300}
  }
  check_placement
  lassign [eco_changes] counts nets
  eco_summary eco "pass: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved"
  set detoured [eco_detoured eco [lmap net [[ord::get_db_block] getNets] {$net getName}] detailed]
  eco_summary eco "pass: detoured nets before: [llength $detoured]"
  set channel [open $::build/eco/changed_nets.txt w]
  puts $channel [join [lsort -unique [concat $nets $detoured]] \n]
  close $channel
  write_db $::build/eco/placed.odb
}]]
eco_guided_route pass $end_iteration
eco_antenna_rounds eco $antenna_rounds $end_iteration
set pass_markers [eco_markers_total eco]
set figures [eco_measure eco pass [stage_path eco]]
if {[eco_kept $kept $figures $pass_markers]} {
  eco_summary eco [format "pass kept: setup %.3f ns, hold %.3f ns, %d slew and load misses, %d markers" \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures misses] $pass_markers]
} else {
  eco_summary eco [format "pass not kept: setup %.3f ns, hold %.3f ns, %d slew and load misses, %d markers,\
    against %.3f, %.3f and %d before it; the database before it is taken back" [dict get $figures setup] \
    [dict get $figures hold] [dict get $figures misses] $pass_markers [dict get $kept setup] \
    [dict get $kept hold] [dict get $kept misses]]
  file copy -force $build/eco/state0.odb [stage_path eco]
  file copy -force $build/eco/state0_drc.rpt [report_file eco drc.rpt]
}
set markers [eco_report_route eco]

# Timing at the new RC, and the banned cells left
eco_extract_saved eco after $kit_rules [stage_path eco]
eco_session eco timing [string cat $count_banned {
  read_db [stage_path eco]
  read_timing_views
  read_constraints
  source $::env(ECO_KIT)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  eco_read_parasitics eco after
  eco_report_corners eco after
  eco_report_paths eco
  lassign [count_banned] - banned_total
  eco_summary eco "banned cells after: $banned_total"
  if {$banned_total > 0} {
    error "eco: $banned_total banned cells remain"
  }
}]
eco_summary eco "runtime [expr {([clock seconds] - $start_time) / 60}] min"
puts [exec cat [report_file eco summary.txt]]
if {$markers > 0} {
  error "eco: $markers router markers remain"
}
exit
