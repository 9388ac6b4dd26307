# Floorplan, pin, layer and scan targets held against a placed database and the flow's settings

# Settings
# Every setting comes from a FLOORPLAN_* variable, which floorplan.sh fills from its options.
proc setting {name {default ""}} {
  set key FLOORPLAN_$name
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  return $default
}

set_thread_count [setting THREADS 2]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_count 6

# Targets of the specification
set target_utilization 46.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.01
set corner_distance_limit 50.0
set core_clock_chains 7
set axil_chain 7

# Results
set failures 0

proc report {name value limit verdict {details {}}} {
  foreach line $details {
    puts "  $name: $line"
  }
  puts "CHECK $name $value $limit $verdict"
  if {$verdict ne "PASS" && $verdict ne "N/A"} {
    incr ::failures
  }
}

proc judge {name value limit passed {details {}}} {
  report $name $value $limit [expr {$passed ? "PASS" : "FAIL"}] $details
}

# A group that stops with an error fails under its first item's name, so that nothing goes unjudged.
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name unmeasured - FAIL [list $message]
  }
}

proc fail_stop {name message} {
  report $name unmeasured - FAIL [list $message]
  puts "FLOORPLAN FAIL"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Inputs
set placed_path [setting ODB]
set scan_db_path [setting SCAN_ODB build/flow/scan/satun_wf.odb]
set config_path [setting CONFIG flow/satun_wf/config.tcl]
set limits_path [setting LIMITS signoff/satun_wf.limits.toml]
set chains_path [setting CHAINS]
set scan_expected [setting SCAN]
set liberty_path [setting LIBERTY \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]

if {$scan_expected ni {stitched unstitched}} {
  fail_stop inputs "say which database is given: FLOORPLAN_SCAN=stitched or unstitched, not '$scan_expected'"
}
foreach path [list $placed_path $scan_db_path $config_path $limits_path $liberty_path] {
  if {$path eq "" || ![file readable $path]} {
    fail_stop inputs "missing input '$path'"
  }
}
puts "floorplan: placed database $placed_path"
puts "floorplan: scan-stage database $scan_db_path"
puts "floorplan: settings $config_path, limits $limits_path, scan expected $scan_expected"

# Flow settings
# config.tcl is evaluated in a safe interpreter, so that it can set nothing here.
set config [interp create -safe]
set channel [open $config_path r]
set config_text [read $channel]
close $channel
if {[catch {$config eval $config_text} message]} {
  fail_stop settings "config.tcl did not evaluate: $message"
}
set config_names {
  starting_utilization aspect_ratio margin_south margin_north margin_west margin_east
  west_strip east_strip macro_spacing gcell_pitch macro_top_offset macro_top_clearance stack_rows
  keepout_regions band_rows_south band_rows_north
  pin_layer_horizontal pin_layer_vertical rail_width met4_width met5_width
}
foreach name $config_names {
  if {![$config eval [list info exists $name]]} {
    fail_stop settings "config.tcl sets no $name"
  }
  set flow($name) [$config eval [list set $name]]
}
interp delete $config

# Routing limits of the specification
set channel [open $limits_path r]
set limits_text [read $channel]
close $channel
set section ""
foreach line [split $limits_text "\n"] {
  if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "routing" && [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"([^"]+)"} $line -> key value]} {
    set limit($key) $value
  }
}
foreach key {top_layer top_supply_layer} {
  if {![info exists limit($key)]} {
    fail_stop settings "no \[routing\] $key in $limits_path"
  }
}

# Scan-stage netlist
# A second database in the same session, read only for its cells.
set scan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $scan_db $scan_db_path} message] || [$scan_db getChip] eq "NULL"} {
  fail_stop utilization "scan-stage database unreadable: $message"
}
set scan_block [[$scan_db getChip] getBlock]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_cell_area 0.0
set scan_cells 0
set scan_flops_before 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    set scan_cell_area [expr {$scan_cell_area + double([$master getWidth]) * [$master getHeight] / $scan_dbu / $scan_dbu}]
    incr scan_cells
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops_before
    }
  }
}
odb::dbDatabase_destroy $scan_db

# Placed database
read_liberty $liberty_path
read_db $placed_path
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_micron [$chip getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set grid_um [um $grid]
set die [box_um [$chip getDieArea]]
set core [box_um [$chip getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
# The outline and the macros are sized on the core without the margin bands of config.tcl
set row_um [um [[[lindex [$chip getRows] 0] getSite] getHeight]]
set full_core_y0 $core_y0
set full_core_y1 $core_y1
set core_y0 [expr {$core_y0 + $flow(band_rows_south) * $row_um}]
set core_y1 [expr {$core_y1 - $flow(band_rows_north) * $row_um}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} {
  fail_stop outline "the placed database has no core area"
}

set srams {}
set scan_flops {}
set standard_cells {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[string match CORE* [$master getType]]} {
    lappend standard_cells $inst
    if {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
}

# Same netlist
# The utilization below divides the scan stage's cells by the placed core, which only means
# something when both come from one netlist. Neither placement nor stitching adds or removes a flop.
judge netlist_match [llength $scan_flops] $scan_flops_before [expr {[llength $scan_flops] == $scan_flops_before}] \
  [list "scan flops in the placed database against the scan-stage database"]

# Outline
# Starting utilization is the scan-stage cell area over the core that the SRAMs leave free. The
# flow sets no halo around the SRAMs (none in config.tcl, cut_rows without one), so only the
# macros themselves are taken out, and the halo item below holds the database to that.
measure starting_utilization {
  set sram_area 0.0
  foreach inst $srams {
    set master [$inst getMaster]
    set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free_area [expr {$core_area - $sram_area}]
  set utilization [expr {100.0 * $scan_cell_area / $free_area}]
  judge starting_utilization [format %.2f%% $utilization] [format %.0f+-%.0f%% $target_utilization $utilization_tolerance] \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [list [format "%d cells, %.0f um2 over %.0f um2 (core %.0f um2 less %d SRAMs, no halo)" \
      $scan_cells $scan_cell_area $free_area $core_area [llength $srams]]]

  set setting [expr {100.0 * $flow(starting_utilization)}]
  judge setting_starting_utilization [format %.2f%% $setting] [format %.0f+-%.0f%% $target_utilization $utilization_tolerance] \
    [expr {abs($setting - $target_utilization) <= $utilization_tolerance}]
}

measure die_aspect_ratio {
  set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  judge die_aspect_ratio [format %.4f $die_ratio] [format %.1f+-%.0f%% $target_aspect [expr {100 * $aspect_tolerance}]] \
    [expr {abs($die_ratio / $target_aspect - 1) <= $aspect_tolerance}] \
    [list [format "die %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]]

  set setting $flow(aspect_ratio)
  judge setting_aspect_ratio [format %.4f $setting] [format %.1f+-%.0f%% $target_aspect [expr {100 * $aspect_tolerance}]] \
    [expr {abs($setting / $target_aspect - 1) <= $aspect_tolerance}]

  # The core is the die less the margins of config.tcl, its width cut to whole sites, so its ratio
  # follows from the die's and is not itself 1.4.
  set site_width [um [[[lindex [$chip getRows] 0] getSite] getWidth]]
  set core_ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  set offsets [list \
    [expr {$core_x0 - $die_x0 - $flow(margin_west)}] \
    [expr {$core_y0 - $die_y0 - $flow(margin_south)}] \
    [expr {$die_y1 - $core_y1 - $flow(margin_north)}] \
    [expr {$die_x1 - $core_x1 - $flow(margin_east)}]]
  set vertical [expr {max(abs([lindex $offsets 1]), abs([lindex $offsets 2]))}]
  set east [lindex $offsets 3]
  judge core_margins [format %.3fum [expr {max(abs([lindex $offsets 0]), $vertical, $east)}]] \
    [format <%.2fum $site_width] \
    [expr {abs([lindex $offsets 0]) < $grid_um && $vertical < $grid_um && $east >= -$grid_um && $east < $site_width}] \
    [list [format "core %.2f x %.2f um (%.4f:1) inside the die less the margins of config.tcl" \
      [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_ratio]]
}

# SRAMs
set sram_width 0.0
set sram_height 0.0
set master [[ord::get_db] findMaster $sram_master]
if {$master ne "NULL"} {
  set sram_width [um [$master getWidth]]
  set sram_height [um [$master getHeight]]
}
judge macro_count [llength $srams] $sram_count [expr {[llength $srams] == $sram_count && $master ne "NULL"}] \
  [list "instances of $sram_master"]

set boxes {}
foreach inst $srams {
  dict set boxes $inst [box_um [$inst getBBox]]
}

measure macro_inside_core {
  set inside 0
  set details {}
  dict for {inst box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $core_x0 && $y0 >= $full_core_y0 && $x1 <= $core_x1 && $y1 <= $full_core_y1 && [$inst isPlaced]} {
      incr inside
    } else {
      lappend details "[$inst getName] at $box is not placed inside the core $core"
    }
  }
  judge macro_inside_core $inside/[llength $srams] $sram_count/$sram_count [expr {$inside == $sram_count}] $details
}

measure macro_grid {
  set on_grid 0
  set details {}
  foreach inst $srams {
    set box [$inst getBBox]
    set origin [$inst getOrigin]
    set off 0
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$origin] {
      if {$value % $grid != 0} {
        set off 1
      }
    }
    if {$off} {
      lappend details "[$inst getName] is off the [format %.3f [um $grid]] um grid"
    } else {
      incr on_grid
    }
  }
  judge macro_grid $on_grid/[llength $srams] $sram_count/$sram_count [expr {$on_grid == $sram_count}] $details
}

measure macro_spacing {
  set overlaps 0
  set details {}
  set gaps {}
  set names [dict keys $boxes]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      set a [dict get $boxes [lindex $names $i]]
      set b [dict get $boxes [lindex $names $j]]
      if {[overlap_area $a $b] > 0} {
        incr overlaps
        lappend details "[[lindex $names $i] getName] overlaps [[lindex $names $j] getName]"
      }
      # Edge-to-edge distance across the channel between two macros
      set x_gap [expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
      set y_gap [expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
      lappend gaps [list [expr {max($x_gap, $y_gap)}] [lindex $names $i] [lindex $names $j]]
    }
  }
  judge macro_overlap $overlaps 0 [expr {$overlaps == 0 && [llength $srams] == $sram_count}] $details

  if {[llength $gaps] == 0} {
    error "no pair of SRAMs to measure"
  }
  lassign [lindex [lsort -real -index 0 $gaps] 0] spacing a b
  judge macro_spacing [format %.2fum $spacing] [format >=%.2fum $flow(macro_spacing)] \
    [expr {$spacing >= $flow(macro_spacing) - $grid_um}] \
    [list "closest pair [$a getName] and [$b getName]; channel width macro_spacing of config.tcl"]
}

# Intended stack
# Re-derived from config.tcl as the floorplan places it: one column west_strip from the core's west
# edge and one east_strip from its east edge, row C under the core top with its top edge
# macro_top_offset above a GCell line, row B macro_spacing or more below row C and row A as low on
# the core as they can stand with their top edges macro_top_clearance below a GCell line. Each row's
# orient list is {west east}.
proc aligned_top {limit} {
  global flow
  return [expr {floor(($limit - $flow(macro_top_offset)) / $flow(gcell_pitch)) * $flow(gcell_pitch) + $flow(macro_top_offset)}]
}

proc clear_top {limit rounding} {
  global flow
  set steps [expr {($limit + $flow(macro_top_clearance)) / $flow(gcell_pitch)}]
  set steps [expr {$rounding eq "ceil" ? ceil($steps) : floor($steps)}]
  set line [expr {$steps * $flow(gcell_pitch)}]
  return [expr {round(($line - $flow(macro_top_clearance)) * 1000) / 1000.0}]
}

set row_y {}
set column_x {}
measure macro_orientation {
  set bank_of {}
  foreach inst $srams {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      error "no bank index in [$inst getName]"
    }
    dict set bank_of $bank $inst
  }

  set left_x [expr {$core_x0 + $flow(west_strip)}]
  set rows [dict keys $flow(stack_rows)]
  if {[llength $rows] != 3} {
    error "stack_rows has [llength $rows] rows, the derivation knows three (bottom, middle, top)"
  }
  lassign $rows bottom middle top
  set top_y [expr {[aligned_top $core_y1] - $sram_height}]
  dict set row_y $bottom [expr {[clear_top [expr {$core_y0 + $sram_height}] ceil] - $sram_height}]
  dict set row_y $middle [expr {[clear_top [expr {$top_y - $flow(macro_spacing)}] floor] - $sram_height}]
  dict set row_y $top $top_y
  set column_x [list $left_x [expr {$core_x1 - $flow(east_strip) - $sram_width}]]

  set oriented 0
  set worst 0.0
  set orientation_details {}
  set position_details {}
  set expected_banks 0
  foreach row $rows {
    set settings [dict get $flow(stack_rows) $row]
    foreach bank [dict get $settings banks] x $column_x intended [dict get $settings orient] {
      incr expected_banks
      if {![dict exists $bank_of $bank]} {
        lappend orientation_details "bank $bank of row $row not found"
        lappend position_details "bank $bank of row $row not found"
        set worst inf
        continue
      }
      set inst [dict get $bank_of $bank]
      set orientation [$inst getOrient]
      if {$orientation eq $intended} {
        incr oriented
      } else {
        lappend orientation_details "bank $bank is $orientation, intended $intended in row $row"
      }
      lassign [dict get $boxes $inst] x0 y0
      set y [dict get $row_y $row]
      set deviation [expr {max(abs($x0 - $x), abs($y0 - $y))}]
      set worst [expr {max($worst, $deviation)}]
      if {$deviation > $grid_um} {
        lappend position_details [format "bank %d at (%.3f, %.3f), intended (%.3f, %.3f)" \
          $bank $x0 $y0 $x $y]
      }
    }
  }
  judge macro_orientation $oriented/$expected_banks $sram_count/$sram_count \
    [expr {$oriented == $sram_count && $expected_banks == $sram_count}] $orientation_details
  judge macro_position [format %.3fum $worst] [format <=%.3fum [um $grid]] \
    [expr {$worst <= $grid_um && $expected_banks == $sram_count}] $position_details
}

# Halos
# The flow sets none, so any halo in the database would also change the free area above.
measure macro_halo {
  set halos 0
  set details {}
  foreach inst $srams {
    if {[$inst getHalo] ne "NULL"} {
      incr halos
      lappend details "[$inst getName] has a halo the flow does not set"
    }
  }
  judge macro_halo $halos 0 [expr {$halos == 0 && [llength $srams] == $sram_count}] $details
}

# Keep-outs
# The floorplan puts a soft blockage over each of its keep-out regions, and no hard one. Their places
# follow from the intended stack above.
set soft {}
set hard {}
foreach blockage [$chip getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    continue
  }
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  } else {
    lappend hard [box_um [$blockage getBBox]]
  }
}

measure blockage_soft {
  if {[llength $column_x] != 2} {
    error "no intended stack to place the keep-outs against"
  }
  lassign $column_x left_x0 right_x0
  set right_x1 [expr {$right_x0 + $sram_width}]
  set left_x1 [expr {$left_x0 + $sram_width}]
  lassign [dict keys $row_y] - middle top
  set channel_y0 [expr {[dict get $row_y $middle] + $sram_height}]
  set channel_y1 [dict get $row_y $top]
  set boxes [list \
    west_strip [list $core_x0 $full_core_y0 $left_x0 $full_core_y1] \
    east_strip [list $right_x1 $full_core_y0 $core_x1 $full_core_y1] \
    write_channel_west [list $left_x0 $channel_y0 $left_x1 $channel_y1] \
    write_channel_east [list $right_x0 $channel_y0 $right_x1 $channel_y1]]
  set expected {}
  foreach region $flow(keepout_regions) {
    if {![dict exists $boxes $region]} {
      error "keep-out region $region is not one the check derives"
    }
    dict set expected $region [dict get $boxes $region]
  }

  set matched 0
  set details {}
  dict for {class box} $expected {
    set found 0
    foreach blockage $soft {
      set same 1
      foreach a $box b $blockage {
        if {abs($a - $b) > $grid_um} {
          set same 0
        }
      }
      incr found $same
    }
    if {$found == 1} {
      incr matched
    } else {
      lappend details [format "%s at %s: %d soft blockages" $class $box $found]
    }
  }
  judge blockage_soft [llength $soft]:$matched [dict size $expected]:[dict size $expected] \
    [expr {[llength $soft] == [dict size $expected] && $matched == [dict size $expected]}] \
    [concat [list "count:matched, over {[join [dict keys $expected] {, }]}"] $details]
}

measure blockage_hard {
  judge blockage_hard [llength $hard] 0 [expr {[llength $hard] == 0}]

  # No standard cell in a hard keep-out: the hard blockages and the SRAMs themselves.
  # Global placement lets cells spread into the SRAMs and only legalization moves them out, so the
  # item is judged on a legal placement alone, one with every cell on a row site.
  set rows {}
  foreach row [$chip getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set off_site 0
  foreach inst $standard_cells {
    set box [$inst getBBox]
    set on_site 0
    if {[dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        lassign $span x0 x1 site
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $site == 0} {
          set on_site 1
          break
        }
      }
    }
    if {!$on_site} {
      incr off_site
    }
  }

  set keep_outs [concat $hard [dict values $boxes]]
  set inside 0
  set deepest 0.0
  set details {}
  foreach inst $standard_cells {
    set cell [box_um [$inst getBBox]]
    lassign [pin_centre $cell] x y
    foreach box $keep_outs {
      if {[overlap_area $cell $box] > 0} {
        incr inside
        lassign $box x0 y0 x1 y1
        set depth [expr {max(0.0, min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y))}]
        set deepest [expr {max($deepest, $depth)}]
        if {[llength $details] < 10} {
          lappend details "[$inst getName] at $cell overlaps $box"
        }
        break
      }
    }
  }
  if {$off_site == 0} {
    judge cells_in_hard_keepouts $inside 0 [expr {$inside == 0}] $details
  } else {
    report cells_in_hard_keepouts N/A 0 N/A [list [format \
      "not legalized (%d of %d cells off the row sites), so not judged: %d cells overlap an SRAM or hard blockage, centres up to %.1f um inside" \
      $off_site [llength $standard_cells] $inside $deepest]]
  }
}

# Pins
proc pin_edges {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 <= $die_x0} { lappend edges west }
  if {$x1 >= $die_x1} { lappend edges east }
  if {$y0 <= $die_y0} { lappend edges south }
  if {$y1 >= $die_y1} { lappend edges north }
  return $edges
}

set pin_box {}
set pin_layers {}
set supply_layers {}
set unplaced {}
set signal_ports 0
foreach bterm [$chip getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_ports
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set placed 1
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } else {
        dict lappend pin_layers $name $layer
        if {![dict exists $pin_box $name]} {
          dict set pin_box $name [box_um $box]
        }
      }
    }
  }
  if {!$placed} {
    lappend unplaced $name
  }
}

judge pins_placed [expr {[llength [$chip getBTerms]] - [llength $unplaced]}]/[llength [$chip getBTerms]] all \
  [expr {[llength $unplaced] == 0 && [llength [$chip getBTerms]] > 0}] [lrange $unplaced 0 9]

set port_groups {
  s_axis_* west
  m_axis_* east
  s_axil_* south
  scan_*   north
}
set classified {clk rst_n}
foreach {pattern edge} $port_groups {
  set right 0
  set ports 0
  set details {}
  dict for {name box} $pin_box {
    if {![string match $pattern $name]} {
      continue
    }
    lappend classified $name
    incr ports
    set edges [pin_edges $box]
    if {$edges eq $edge} {
      incr right
    } else {
      lappend details "$name on '$edges', at $box"
    }
  }
  judge pins_$edge $right/$ports $pattern@$edge [expr {$ports > 0 && $right == $ports}] $details
}

set unclassified {}
dict for {name box} $pin_box {
  if {$name ni $classified} {
    lappend unclassified $name
  }
}
set details {}
if {[llength $unclassified] > 0} {
  set details [list "signal ports with no edge in the plan: [lrange $unclassified 0 9]"]
}
judge pins_assigned [llength $unclassified] 0 [expr {[llength $unclassified] == 0}] $details

# Corner clock
# clk must stand on the south or west edge within corner_distance_limit of the southwest corner,
# measured along the edge, and rst_n on the same edge as its nearest neighbour.
measure clk_corner {
  foreach port {clk rst_n} {
    if {![dict exists $pin_box $port]} {
      error "$port has no placed pin"
    }
  }
  set clk_box [dict get $pin_box clk]
  set clk_edges [pin_edges $clk_box]
  lassign [pin_centre $clk_box] clk_x clk_y
  set corner_distance [expr {($clk_x - $die_x0) + ($clk_y - $die_y0)}]
  set corner_edges [expr {[llength $clk_edges] == 1 && [lindex $clk_edges 0] in {south west}}]
  judge clk_corner [format %.2fum $corner_distance] [format <=%.0fum $corner_distance_limit] \
    [expr {$corner_edges && $corner_distance <= $corner_distance_limit}] \
    [list [format "clk on '%s' at (%.2f, %.2f)" $clk_edges $clk_x $clk_y]]

  set nearest ""
  set nearest_distance inf
  dict for {name box} $pin_box {
    if {$name eq "clk"} {
      continue
    }
    lassign [pin_centre $box] x y
    set distance [expr {abs($x - $clk_x) + abs($y - $clk_y)}]
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set rst_edges [pin_edges [dict get $pin_box rst_n]]
  judge rst_n_beside_clk [format %.2fum $nearest_distance] nearest_on_clk_edge \
    [expr {$nearest eq "rst_n" && $rst_edges eq $clk_edges}] \
    [list "nearest pin to clk is $nearest; rst_n on '$rst_edges'"]
}

# Layers
set lowest_signal [$tech findLayer met1]
set highest_signal [$tech findLayer $limit(top_layer)]
set top_supply [$tech findLayer $limit(top_supply_layer)]
if {$lowest_signal eq "NULL" || $highest_signal eq "NULL" || $top_supply eq "NULL"} {
  fail_stop routing_layers "met1, $limit(top_layer) or $limit(top_supply_layer) is not a layer of the technology"
}
proc signal_layer_allowed {layer} {
  return [expr {[$layer getType] eq "ROUTING"
    && [$layer getRoutingLevel] >= [$::lowest_signal getRoutingLevel]
    && [$layer getRoutingLevel] <= [$::highest_signal getRoutingLevel]}]
}

measure pin_layers {
  set wrong {}
  dict for {name layers} $pin_layers {
    foreach layer $layers {
      if {![signal_layer_allowed $layer]} {
        lappend wrong "$name on [$layer getName]"
      }
    }
  }
  set settings_wrong {}
  foreach key {pin_layer_horizontal pin_layer_vertical} {
    set layer [$tech findLayer $flow($key)]
    if {$layer eq "NULL" || ![signal_layer_allowed $layer]} {
      lappend settings_wrong "$key $flow($key)"
    }
  }
  judge pin_layers [llength $wrong] 0 [expr {[llength $wrong] == 0}] [lrange $wrong 0 9]
  judge setting_pin_layers $flow(pin_layer_horizontal),$flow(pin_layer_vertical) met1-$limit(top_layer) \
    [expr {[llength $settings_wrong] == 0}] $settings_wrong
}

# Routing layers are those that set_routing_layers left in the database for the router.
measure routing_layers {
  set minimum [$chip getMinRoutingLayer]
  set maximum [$chip getMaxRoutingLayer]
  set low [$tech findRoutingLayer $minimum]
  set high [$tech findRoutingLayer $maximum]
  if {$minimum <= 0 || $maximum <= 0 || $low eq "NULL" || $high eq "NULL"} {
    report routing_layers unset met1-$limit(top_layer) FAIL \
      [list "the database holds no routing layers (levels $minimum to $maximum); set_routing_layers runs at global placement"]
  } else {
    judge routing_layers [$low getName]-[$high getName] met1-$limit(top_layer) \
      [expr {$low eq $lowest_signal && $high eq $highest_signal}]
  }

  # Signal wires, where the database is routed
  # A wire is decoded path by path: a segment is a point after the start of a path, after a junction or
  # after a via, on the layer that the path or via leaves it on, and a patch is a rectangle on that layer.
  set wrong 0
  set wired 0
  set outside {}
  set decoder [odb::dbWireDecoder]
  foreach net [$chip getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    $decoder begin [$net getWire]
    set layer NULL
    set drawn 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [$decoder getLayer]
        set drawn 0
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
          $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
        set drawn 1
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
        if {($drawn || $op == $odb::dbWireDecoder_RECT) && $layer ne "NULL" && [$layer getType] eq "ROUTING"
            && ![signal_layer_allowed $layer]} {
          incr wrong
          dict incr outside [$layer getName]
        }
        set drawn 1
      }
    }
  }
  if {$wired > 0} {
    judge signal_wire_layers $wrong 0 [expr {$wrong == 0}] \
      [list "$wired routed nets, segments and patches outside met1-$limit(top_layer): [expr {$wrong ? $outside : 0}]"]
  }
}

# Power grid
# Straps on met4 and met5 only, met1 only as cell rails, and the block's supply pins on the top
# supply layer. The via stacks down to the rails carry small met2 and met3 patches (DRCFILL), which
# are part of the vias.
measure power_grid_layers {
  set used {}
  set wrong {}
  foreach net_name {VDD VSS} {
    set net [$chip findNet $net_name]
    if {$net eq "NULL"} {
      error "no $net_name net"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        set shape [$wire getWireShapeType]
        set width [um [expr {min([$wire getDX], [$wire getDY])}]]
        dict set used $layer/$shape 1
        switch -- $shape {
          FOLLOWPIN {
            if {$layer ne "met1" || abs($width - $flow(rail_width)) > 0.001} {
              lappend wrong "$net_name rail on $layer, $width um"
            }
          }
          DRCFILL {}
          default {
            set allowed [dict create met4 $flow(met4_width) $limit(top_supply_layer) $flow(met5_width)]
            if {![dict exists $allowed $layer]} {
              lappend wrong "$net_name $shape on $layer"
            } elseif {abs($width - [dict get $allowed $layer]) > 0.001} {
              lappend wrong "$net_name $shape on $layer is $width um wide, config.tcl sets [dict get $allowed $layer]"
            }
          }
        }
      }
    }
  }
  set straps {}
  dict for {key -} $used {
    if {[string match *STRIPE $key]} {
      lappend straps [lindex [split $key /] 0]
    }
  }
  set straps [lsort -unique $straps]
  judge power_grid_layers [join $straps ,] met4,$limit(top_supply_layer) \
    [expr {[llength $wrong] == 0 && $straps eq [lsort -unique [list met4 $limit(top_supply_layer)]]}] \
    [concat [list "shapes: [lsort [dict keys $used]]"] [lrange [lsort -unique $wrong] 0 9]]

  set supply_pin_layers [lsort [dict keys $supply_layers]]
  judge supply_pin_layers [expr {$supply_pin_layers eq "" ? "none" : [join $supply_pin_layers ,]}] $limit(top_supply_layer) \
    [expr {$supply_pin_layers eq [list $limit(top_supply_layer)]}]
}

# Scan chains
proc liberty_cell {master} {
  global liberty_cells
  set name [$master getName]
  if {![info exists liberty_cells($name)]} {
    set liberty_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $liberty_cells($name)
}

# Buffers and inverters
proc is_repeater {master} {
  set cell [liberty_cell $master]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_inverter {master} {
  set cell [liberty_cell $master]
  return [expr {$cell ne "" && [$cell is_inverter]}]
}

proc is_clock_gate {master} {
  return [expr {[$master isSequential] && [$master findMTerm GCLK] ne "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, back through buffers, inverters and clock gates, with a ! for a
# falling edge
proc clock_source {net} {
  global clock_of
  set start $net
  if {[info exists clock_of($start)]} {
    return $clock_of($start)
  }
  set result ""
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set result [expr {$inversions % 2 ? "!" : ""}][[lindex $ports 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater [$inst getMaster]]} {
      incr inversions [is_inverter [$inst getMaster]]
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  set clock_of($start) $result
  return $result
}

# Scan inputs and scan_out ports reached from a net, forward through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[is_repeater [$inst getMaster]]} {
        set out [output_of $inst]
        if {$out ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
  return $loads
}

# Full scan: every flop is a scan flop, and only the clock gates stay out
set unscanned {}
foreach inst $standard_cells {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
judge unscanned_flops [llength $unscanned] 0 [expr {[llength $unscanned] == 0 && [llength $scan_flops] > 0}] \
  [lrange $unscanned 0 9]

measure scan_chains {
  set stitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }

  if {$scan_expected eq "unstitched"} {
    if {$stitched == 0} {
      report scan_chains N/A 8 N/A [list "unstitched database, as stated: every SCD of [llength $scan_flops] scan flops is open, so no chain is judged"]
    } else {
      report scan_chains stitched unstitched FAIL [list "stated unstitched, but $stitched of [llength $scan_flops] SCD pins are connected"]
    }
  } elseif {$stitched == 0} {
    report scan_chains 0 8 FAIL [list "stated stitched, but every SCD of [llength $scan_flops] scan flops is open"]
  } else {
    # Each chain from scan_in[k] along SCD and Q to scan_out[k]
    set chains {}
    set member_count {}
    set details {}
    set expected_chains [expr {$axil_chain + 1}]
    for {set chain 0} {$chain < $expected_chains} {incr chain} {
      set port [$chip findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL"} {
        lappend details "chain $chain: no scan_in\[$chain\] port"
        continue
      }
      set order {}
      set net [$port getNet]
      set end ""
      while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          lappend details "chain $chain: [llength $loads] scan loads after position [llength $order] ($loads)"
          break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
          set end $object
          break
        }
        if {[dict exists $member_count $object] && [lsearch -exact $order $object] >= 0} {
          lappend details "chain $chain: loops back to [$object getName]"
          break
        }
        lappend order $object
        dict incr member_count $object
        set net [[$object findITerm Q] getNet]
      }
      if {$end ne "scan_out\[$chain\]"} {
        lappend details "chain $chain: ends at '$end' after [llength $order] flops"
        continue
      }
      dict set chains $chain $order
    }
    judge scan_chains [dict size $chains] $expected_chains [expr {[dict size $chains] == $expected_chains}] $details

    # Clock of every chain
    set wrong {}
    dict for {chain order} $chains {
      set clock [expr {$chain == $axil_chain ? "s_axil_aclk" : "clk"}]
      foreach inst $order {
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ne $clock} {
          lappend wrong "chain $chain: [$inst getName] on '$source', not $clock"
        }
      }
    }
    judge scan_chain_clocks [llength $wrong] 0 [expr {[llength $wrong] == 0 && [dict size $chains] == $expected_chains}] \
      [concat [list "chains 0 to [expr {$core_clock_chains - 1}] on clk, chain $axil_chain on s_axil_aclk"] [lrange $wrong 0 9]]

    # Every scan flop in exactly one chain
    set once 0
    set twice 0
    foreach inst $scan_flops {
      if {![dict exists $member_count $inst]} {
        continue
      }
      if {[dict get $member_count $inst] == 1} {
        incr once
      } else {
        incr twice
      }
    }
    set missing [expr {[llength $scan_flops] - $once - $twice}]
    judge scan_flops_once $once/[llength $scan_flops] all_once \
      [expr {$once == [llength $scan_flops] && [llength $scan_flops] > 0}] \
      [list "$missing in no chain, $twice in more than one"]

    # Synchronizer first stages at chain ends
    set ends {}
    dict for {chain order} $chains {
      if {[llength $order] > 0 && [string match *stage1* [[lindex $order end] getName]]} {
        lappend ends "chain $chain ends on [[lindex $order end] getName]"
      }
    }
    judge scan_chain_ends [llength $ends] 0 [expr {[llength $ends] == 0 && [dict size $chains] == $expected_chains}] $ends

    # Chains report of the stitch stage, where given
    if {$chains_path ne ""} {
      if {![file readable $chains_path]} {
        report scan_chain_report unreadable agrees FAIL [list "no chains report at $chains_path"]
      } else {
        set channel [open $chains_path r]
        set rows 0
        set disagree {}
        foreach line [split [read $channel] "\n"] {
          if {[string match #* $line] || [llength $line] < 5} {
            continue
          }
          incr rows
          lassign [regexp -all -inline {\S+} $line] chain clock length first last
          if {![dict exists $chains $chain]} {
            lappend disagree "chain $chain of the report is not traced"
            continue
          }
          set order [dict get $chains $chain]
          set traced_clock [expr {$chain == $axil_chain ? "s_axil_aclk" : "clk"}]
          if {$clock ne $traced_clock || $length != [llength $order]
              || $first ne [[lindex $order 0] getName] || $last ne [[lindex $order end] getName]} {
            lappend disagree "chain $chain: report $clock $length $first $last, traced [llength $order] flops"
          }
        }
        close $channel
        judge scan_chain_report [expr {$rows - [llength $disagree]}]/$rows $expected_chains/$expected_chains \
          [expr {[llength $disagree] == 0 && $rows == $expected_chains}] \
          [concat [list "$chains_path against the traced chains"] $disagree]
      }
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
