# Outline, SRAM stack, pins, taps and keep-outs, sized from the scan-inserted netlist

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl
source flow/satun_wf/regions.tcl

read_db [stage_path scan]
set chip [ord::get_db_block]

# Areas
set cell_area [logic_cell_area]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_area [expr {6 * $sram_width * $sram_height}]
set row_height 2.72
set site_width 0.46

# Outline
# The die is the 1.4:1 outline and the core sits inside the margins. The core must leave the
# SRAMs a free area at which the cells start at 46%:
#   (aspect (H + margins_y) - margins_x) H = cell_area / utilization + sram_area
set margins_x [expr {$margin_west + $margin_east}]
set margins_y [expr {$margin_south + $margin_north}]
set core_target [expr {$cell_area / $starting_utilization + $sram_area}]
set linear [expr {$aspect_ratio * $margins_y - $margins_x}]
set height_target [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_target)) / (2 * $aspect_ratio)}]

# Row C is flush with the core top only when its top edge, 0.8 um above a GCell line, falls within
# a row of the core top. Of the row counts near the target that allow it, the one whose
# utilization comes closest to the target is taken.
proc aligned_top {limit} {
  return [expr {floor(($limit - $::macro_top_offset) / $::gcell_pitch) * $::gcell_pitch + $::macro_top_offset}]
}

# Rows A and B: the highest top edge at or below the limit, or the lowest at or above it, that ends
# macro_top_clearance below a GCell line
proc clear_top_below {limit} {
  set line [expr {floor(($limit + $::macro_top_clearance) / $::gcell_pitch) * $::gcell_pitch}]
  return [expr {round(($line - $::macro_top_clearance) * 1000) / 1000.0}]
}
proc clear_top_above {limit} {
  set line [expr {ceil(($limit + $::macro_top_clearance) / $::gcell_pitch) * $::gcell_pitch}]
  return [expr {round(($line - $::macro_top_clearance) * 1000) / 1000.0}]
}

proc core_width_for {rows} {
  set die_height [expr {$rows * $::row_height + $::margins_y}]
  set die_width [expr {round($::aspect_ratio * $die_height * 200) / 200.0}]
  return [expr {floor(($die_width - $::margins_x) / $::site_width) * $::site_width}]
}

set rows_target [expr {round($height_target / $row_height)}]
set rows ""
set best_error 1.0
for {set candidate [expr {$rows_target - 6}]} {$candidate <= $rows_target + 6} {incr candidate} {
  set core_top [expr {$margin_south + $candidate * $row_height}]
  if {$core_top - [aligned_top $core_top] >= $row_height} {
    continue
  }
  set free [expr {[core_width_for $candidate] * $candidate * $row_height - $sram_area}]
  set error [expr {abs($cell_area / $free - $starting_utilization)}]
  if {$error < $best_error} {
    set rows $candidate
    set best_error $error
  }
}
if {$rows eq ""} {
  error "no row count near $rows_target lets row C sit flush with the core top"
}

set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $margins_y}]
set die_width [expr {round($aspect_ratio * $die_height * 200) / 200.0}]
set core_width [core_width_for $rows]
set core_x0 $margin_west
set core_y0 $margin_south
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# The core takes the margin bands' rows on top of the core sized above
set band_south [expr {$band_rows_south * $row_height}]
set band_north [expr {$band_rows_north * $row_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 [expr {$core_y0 - $band_south}] $core_x1 [expr {$core_y1 + $band_north}]]
source $platform/make_tracks.tcl

set free_area [expr {$core_width * $core_height - $sram_area}]
set outline [open [report_file floorplan outline.txt] w]
puts $outline [format "outline: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts $outline [format "outline: scan netlist %.0f um2 of cells, free area %.0f um2, starting utilization %.2f%%" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]
puts $outline [format "outline: margin bands of %d rows (%.2f um) at the south and %d rows (%.2f um) at the north" \
  $band_rows_south $band_south $band_rows_north $band_north]
close $outline
puts [exec cat [report_file floorplan outline.txt]]

# SRAM stack
# Row A sits on the core bottom, row C under the core top, and row B as high as the 60 um channel
# under row C allows, so that the spare height gathers in the read gap between rows A and B. The
# west column stands against the west strip and the east column against the east strip.
set west_x [expr {$core_x0 + $west_strip}]
set east_x [expr {$core_x1 - $east_strip - $sram_width}]
set row_bottom(C) [expr {[aligned_top $core_y1] - $sram_height}]
set row_bottom(B) [expr {[clear_top_below [expr {$row_bottom(C) - $macro_spacing}]] - $sram_height}]
set row_bottom(A) [expr {[clear_top_above [expr {$core_y0 + $sram_height}]] - $sram_height}]

set srams [srams_by_bank]
foreach {row settings} $stack_rows {
  foreach bank [dict get $settings banks] x [list $west_x $east_x] orient [dict get $settings orient] {
    set inst [lindex $srams $bank]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom($row)] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set residue [expr {fmod($y1, $gcell_pitch)}]
    puts [format "floorplan: bank %d row %s %s at (%.2f, %.2f), top edge %.2f um above a GCell line" \
      $bank $row $orient $x0 $y0 $residue]
  }
}

cut_rows

# Hidden rows
# Every row that crosses a write channel, an outer strip or a margin band over a column is split at its edges, and the part over it
# is named so that global placement can hide it (flow/satun_wf/place_global.tcl).
proc split_rows_at {box} {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  foreach row [$::chip getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set end [$bbox xMax]
    odb::dbRow_destroy $row
    set inner_x [expr {$origin_x + (($x0 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    if {$inner_x < $origin_x} {
      set inner_x $origin_x
    }
    set outer_x [expr {$origin_x + (($x1 - $origin_x) / $pitch) * $pitch}]
    if {$outer_x > $end} {
      set outer_x $end
    }
    foreach {suffix from to} [list _w $origin_x $inner_x _hidden $inner_x $outer_x _e $outer_x $end] {
      set sites [expr {($to - $from) / $pitch}]
      if {$sites > 0} {
        odb::dbRow_create $::chip $name$suffix $site $from $origin_y $orient HORIZONTAL $sites $pitch
      }
    }
  }
}

dict for {region box} [stack_regions] {
  if {$region in $hidden_row_regions} {
    split_rows_at $box
  }
}

# Regions and their budget
set regions [stack_regions]
set units [read_units $build/synth/units.txt]
set areas [unit_areas $units]
set charged {}
dict for {unit area} $areas {
  if {![dict exists $unit_regions $unit]} {
    error "unit $unit has no region in the budget"
  }
  dict for {region share} [dict get $unit_regions $unit] {
    set sum [expr {[dict exists $charged $region] ? [dict get $charged $region] : 0.0}]
    dict set charged $region [expr {$sum + $share * $area}]
  }
}

set budget [open [report_file floorplan region_budget.txt] w]
puts $budget [format "%-18s %10s %10s %8s" region free_um2 cells_um2 density]
set over {}
dict for {region box} $regions {
  set free [box_area $box]
  set cells [expr {[dict exists $charged $region] ? [dict get $charged $region] : 0.0}]
  set density [expr {$free > 0 ? $cells / $free : 0.0}]
  puts $budget [format "%-18s %10.0f %10.0f %7.1f%%" $region $free $cells [expr {100 * $density}]]
  if {$density > $region_ceiling} {
    lappend over $region
  }
}
puts $budget ""
puts $budget [format "%-18s %10s" unit cells_um2]
foreach unit [lsort [dict keys $areas]] {
  puts $budget [format "%-18s %10.0f" $unit [dict get $areas $unit]]
}
close $budget
puts [exec cat [report_file floorplan region_budget.txt]]
if {[llength $over] > 0} {
  error "regions over [expr {100 * $region_ceiling}]% at the start: $over"
}

# Pins
# The input stream enters beside the west read gap, where the input stage sits, the output
# stream leaves through the east read gap, the register bus runs along the centre strip's south
# edge, and the scan ports along its north edge. clk takes the southwest corner with rst_n beside it.
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set input_gap [dict get $regions read_gap_west]
set read_gap [dict get $regions read_gap_east]
set centre_strip [dict get $regions centre_strip]

set_io_pin_constraint -pin_names [ports_named {s_axis_*}] \
  -region left:[expr {[lindex $input_gap 1] + 5}]-[expr {[lindex $input_gap 3] - 5}]
set_io_pin_constraint -pin_names [ports_named {m_axis_*}] \
  -region right:[expr {[lindex $read_gap 1] + 5}]-[expr {[lindex $read_gap 3] - 5}]
set_io_pin_constraint -pin_names [ports_named {s_axil_*}] \
  -region bottom:[expr {[lindex $centre_strip 0] + 20}]-[expr {[lindex $centre_strip 2] - 20}]
set_io_pin_constraint -pin_names [ports_named {scan_*}] \
  -region top:[expr {[lindex $centre_strip 0] + 20}]-[expr {[lindex $centre_strip 2] - 20}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1

# place_pins moves every pin that is not fixed, so the corner pins are set after it
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 1.02}]] \
  -pin_size {1.2 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 4.42}]] \
  -pin_size {1.2 0.3} -force_to_die_boundary

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Keep-outs
# The outer strips and the write channels are routing channels: soft blockages keep logic out while
# the tree builder and repair may still drop buffers there.
foreach region $keepout_regions {
  lassign [dict get $regions $region] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $chip [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Fences
# An exclusive fence holds its units whole and keeps every other unit out of the gap. It stands one
# row and one site inside its gap, because the placer charges a fence with the whole area of any
# macro that touches it and then diverges.
dict for {region members} $fences {
  lassign [dict get $regions $region] x0 y0 x1 y1
  set fence [odb::dbRegion_create $chip $region]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [dbu [expr {$x0 + $site_width}]] [dbu [expr {$y0 + $row_height}]] \
    [dbu [expr {$x1 - $site_width}]] [dbu [expr {$y1 - $row_height}]]
  set group [odb::dbGroup_create $fence $region]
  set count 0
  foreach inst [$chip getInsts] {
    if {[is_logic_cell $inst] && [unit_of_instance $units [$inst getName]] in $members} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence $region holds no instance of $members"
  }
  puts "floorplan: fence $region holds $count instances of $members"
}

# Capture fences
# The capture registers of rows A and B are fenced beside their read faces, one site inside the box and
# one row off every macro edge like the unit fences. A band fence keeps its die-edge side, where no
# macro is.
set band_top [lindex [box_microns [$chip getCoreArea]] 3]
set band_bottom [lindex [box_microns [$chip getCoreArea]] 1]
foreach bank $capture_banks {
  set region capture_$bank
  lassign [dict get $regions $region] x0 y0 x1 y1
  set fence_y0 [expr {abs($y0 - $band_bottom) < 0.01 ? $y0 : $y0 + $row_height}]
  set fence_y1 [expr {abs($y1 - $band_top) < 0.01 ? $y1 : $y1 - $row_height}]
  set fence [odb::dbRegion_create $chip $region]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [dbu [expr {$x0 + $site_width}]] [dbu $fence_y0] \
    [dbu [expr {$x1 - $site_width}]] [dbu $fence_y1]
  set group [odb::dbGroup_create $fence $region]
  set pattern [format $capture_pattern $bank]
  set count 0
  foreach cell [$chip getInsts] {
    if {[regexp $pattern [$cell getName]]} {
      $group addInst $cell
      incr count
    }
  }
  if {$count != 32} {
    error "fence $region holds $count capture registers of bank $bank, not 32"
  }
  puts "floorplan: fence $region holds the 32 capture registers of bank $bank"
}

save_stage floorplan
