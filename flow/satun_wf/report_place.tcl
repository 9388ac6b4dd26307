# Placed reports: utilization, density by region, timing at both corners and the worst paths by unit

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl
source flow/satun_wf/regions.tcl

load_stage place_detail
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
set chip [ord::get_db_block]
set units [read_units $build/synth/units.txt]

# Utilization
set sram_area 0.0
set tap_area 0.0
foreach inst [$chip getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match BLOCK* $type]} {
    set sram_area [expr {$sram_area + [cell_area_of $inst]}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [cell_area_of $inst]}]
  }
}
set free_area [expr {[box_area [box_microns [$chip getCoreArea]]] - $sram_area}]
set cell_area [logic_cell_area]
set summary [open [report_file report_place summary.txt] w]
puts $summary [exec cat $build/floorplan/reports/outline.txt]
set logic_cells 0
foreach inst [$chip getInsts] {
  incr logic_cells [is_logic_cell $inst]
}
puts $summary [format "placed: %d logic cells, %.0f um2, %.2f%% of the free area (%.2f%% with %.0f um2 of taps)" \
  $logic_cells $cell_area [expr {100 * $cell_area / $free_area}] \
  [expr {100 * ($cell_area + $tap_area) / $free_area}] $tap_area]

# Density by region, every standard cell counted at its centre
set regions [stack_regions]
set occupied {}
set placed {}
foreach inst [$chip getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {region box} $regions {
    if {[box_contains $box $x $y]} {
      set sum [expr {[dict exists $occupied $region] ? [dict get $occupied $region] : 0.0}]
      dict set occupied $region [expr {$sum + [cell_area_of $inst]}]
      set unit [unit_of_instance $units [$inst getName]]
      set key [list $unit $region]
      set sum [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0.0}]
      dict set placed $key [expr {$sum + [cell_area_of $inst]}]
      break
    }
  }
}
puts $summary ""
puts $summary [format "%-18s %10s %10s %8s" region free_um2 cells_um2 density]
dict for {region box} $regions {
  set free [box_area $box]
  set cells [expr {[dict exists $occupied $region] ? [dict get $occupied $region] : 0.0}]
  puts $summary [format "%-18s %10.0f %10.0f %7.1f%%" $region $free $cells \
    [expr {$free > 0 ? 100 * $cells / $free : 0.0}]]
}

# Where each unit landed, in square microns by region
set main_regions {read_gap_west read_gap_east write_channel_west write_channel_east centre_strip}
puts $summary ""
puts $summary [format "%-18s %18s %18s %18s %18s %18s %10s" unit {*}$main_regions elsewhere]
foreach unit [lsort -unique [lmap key [dict keys $placed] {lindex $key 0}]] {
  set row {}
  set rest 0.0
  dict for {key area} $placed {
    lassign $key owner region
    if {$owner ne $unit} {
      continue
    }
    if {$region in $main_regions} {
      dict set row $region $area
    } else {
      set rest [expr {$rest + $area}]
    }
  }
  puts $summary [format "%-18s %18.0f %18.0f %18.0f %18.0f %18.0f %10.0f" $unit \
    {*}[lmap region $main_regions {expr {[dict exists $row $region] ? [dict get $row $region] : 0.0}}] $rest]
}

# Timing
puts $summary ""
foreach corner $corners {
  puts $summary [format "%-14s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file report_place setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file report_place hold_$corner.txt]
}

# Worst setup endpoints at the slow corner, by unit
puts $summary ""
# The path search returns the worst paths of every group, so they are sorted again across groups.
puts $summary [format "%8s  %-18s %-18s %s" slack from_unit to_unit endpoint]
set worst {}
foreach path [find_timing_paths -scenes $slow_corner -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $worst] 0 39] {
  lassign $row slack start end
  puts $summary [format "%8.3f  %-18s %-18s %s" $slack \
    [unit_of_instance $units $start] [unit_of_instance $units $end] $end]
}

# Failing endpoints by unit pair
set pairs {}
foreach path [find_timing_paths -scenes $slow_corner -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of_instance $units [get_full_name [get_property $path startpoint]]] -> [unit_of_instance $units [get_full_name [get_property $path endpoint]]]"
  dict incr pairs $key
}
puts $summary ""
puts $summary "failing setup endpoints at $slow_corner by unit pair"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts $summary [format "%6d  %s" $count $key]
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file report_place electrical.txt]
puts [exec cat [report_file report_place summary.txt]]
