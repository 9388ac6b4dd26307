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
file delete [report_file eco summary.txt] $build/eco/access_pins.txt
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
eco_session eco round [string cat $count_banned [string map [list @END@ $end_iteration] {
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
  eco_route eco $nets @END@
  save_stage eco
}]]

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
eco_session eco pass [string cat $count_banned [string map [list @END@ $end_iteration] {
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
  if {[llength $nets] + [llength $detoured] > 0} {
    eco_route eco [lsort -unique [concat $nets $detoured]] @END@
  }
  save_stage eco
}]]]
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
