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
  set swapped_insts [dict create]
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
    dict set swapped_insts [$inst getName] 1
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
  eco_restore_far eco $swapped_insts
  check_placement
  lassign [eco_changes] counts nets
  eco_summary eco "instances: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized (swaps included), [dict get $counts moved] moved"
  eco_route eco $nets @END@
  save_stage eco
}]]

eco_antenna_rounds eco $antenna_rounds $end_iteration
set markers [eco_report_route eco]

# No repair pass follows the route here. In k18 on f18 (commit b86fcb4) a pass on the extraction at the kit
# update's rules upsized 210 drivers and added 43 cells; the global route of every net then had 1,378 congested
# GCells, most with no capacity over the west SRAMs, and sent 21 of the 1,380 nets to route again across them,
# and the detailed route left 26 markers after 64 iterations (56 minutes at 8 threads).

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
