# Placement regions of the Satun-WF floorplan, found from the placed SRAMs

# SRAM instances in bank order, from the index in their instance names
proc srams_by_bank {} {
  set banks {}
  foreach inst [instances_of $::sram_master] {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      error "no bank index in SRAM instance [$inst getName]"
    }
    lappend banks [list $bank $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $banks] {
    lappend ordered [lindex $pair 1]
  }
  if {[llength $ordered] != 6} {
    error "expected six SRAMs, found [llength $ordered]"
  }
  return $ordered
}

# Region boxes in microns: {name {x0 y0 x1 y1} ...}, from the core and the SRAM rows
proc stack_regions {} {
  lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set srams [srams_by_bank]
  set boxes {}
  foreach inst $srams {
    lappend boxes [box_microns [$inst getBBox]]
  }

  # Columns and rows
  set west_x0 [lindex $boxes 0 0]
  set west_x1 [lindex $boxes 0 2]
  set east_x0 [lindex $boxes 1 0]
  set east_x1 [lindex $boxes 1 2]
  lassign [list [lindex $boxes 0 1] [lindex $boxes 0 3]] a_y0 a_y1
  lassign [list [lindex $boxes 2 1] [lindex $boxes 2 3]] b_y0 b_y1
  lassign [list [lindex $boxes 4 1] [lindex $boxes 4 3]] c_y0 c_y1

  set channel_y [expr {$b_y1 + $::capture_rows * 2.72}]
  return [list \
    west_strip            [list $core_x0 $a_y0 $west_x0 $c_y1] \
    east_strip            [list $east_x1 $a_y0 $core_x1 $c_y1] \
    centre_strip          [list $west_x1 $a_y0 $east_x0 $c_y1] \
    read_gap_west         [list $west_x0 $a_y1 $west_x1 $b_y0] \
    read_gap_east         [list $east_x0 $a_y1 $east_x1 $b_y0] \
    write_channel_west    [list $west_x0 $channel_y $west_x1 $c_y0] \
    write_channel_east    [list $east_x0 $channel_y $east_x1 $c_y0] \
    read_port_west        [list $west_x1 $c_y0 [expr {$west_x1 + $::read_port_width}] $c_y1] \
    read_port_east        [list [expr {$east_x0 - $::read_port_width}] $c_y0 $east_x0 $c_y1] \
    north_edge            [list [expr {$west_x1 + $::read_port_width}] [expr {$core_y1 - $::north_edge_rows * 2.72}] [expr {$east_x0 - $::read_port_width}] $core_y1] \
    south_band_west_strip [list $core_x0 $core_y0 $west_x0 $a_y0] \
    south_band_centre     [list $west_x1 $core_y0 $east_x0 $a_y0] \
    south_band_east_strip [list $east_x1 $core_y0 $core_x1 $a_y0] \
    capture_0             [list $west_x0 $core_y0 $west_x1 $a_y0] \
    capture_1             [list $east_x0 $core_y0 $east_x1 $a_y0] \
    capture_2             [list $west_x0 $b_y1 $west_x1 $channel_y] \
    capture_3             [list $east_x0 $b_y1 $east_x1 $channel_y] \
  ]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Unit of every instance name prefix, as synthesis listed them
proc read_units {path} {
  set channel [open $path r]
  set units {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      lassign $line prefix module
      regexp {wf_[a-z_]+} $module unit
      dict set units $prefix $unit
    }
  }
  close $channel
  return $units
}

proc unit_of_instance {units name} {
  set name [string map {\\ ""} $name]
  foreach separator {. /} {
    set cut [string first $separator $name]
    if {$cut > 0} {
      set prefix [string range $name 0 [expr {$cut - 1}]]
      if {[dict exists $units $prefix]} {
        return [dict get $units $prefix]
      }
    }
  }
  return top
}

# Standard-cell area of every unit in square microns, taps and fill left out
proc unit_areas {units} {
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    set unit [unit_of_instance $units [$inst getName]]
    set area [cell_area_of $inst]
    if {[dict exists $areas $unit]} {
      set area [expr {[dict get $areas $unit] + $area}]
    }
    dict set areas $unit $area
  }
  return $areas
}
