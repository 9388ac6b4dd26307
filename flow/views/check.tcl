# Read-back of the views: the abstract LEF, one netlist linked against the cells, and every corner's model,
# each compared with the port list of the database

namespace eval views {
  variable block $::env(VIEWS_BLOCK)
  variable out $::env(VIEWS_OUT)
  variable netlist $::env(VIEWS_NETLIST)
  variable failures 0
}

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc views::check {name passed detail} {
  if {$passed} {
    puts "check PASS $name: $detail"
  } else {
    puts "check FAIL $name: $detail"
    incr views::failures
  }
}

# Port list
set channel [open $views::out/work/ports.txt r]
set ports [dict create]
set supplies [dict create]
foreach line [split [string trim [read $channel]] \n] {
  switch [lindex $line 0] {
    die { lassign $line - die_width die_height }
    instances { set instances [lindex $line 1] }
    port { dict set ports [lindex $line 1] [lrange $line 2 end] }
    supply { dict set supplies [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# Abstract LEF
read_layout_views
read_lef $views::out/$views::block.lef
set master [[ord::get_db] findMaster $views::block]
if {$master eq "NULL"} {
  views::check lef 0 "no macro $views::block in $views::out/$views::block.lef"
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  views::check lef [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "[$master getType] $width x $height um, die $die_width x $die_height um"

  set wrong {}
  dict for {name entry} $ports {
    lassign $entry direction clock
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$mterm getIoType] ne $direction} {
      lappend wrong "$name [$mterm getIoType]"
    } elseif {$clock && [$mterm getSigType] ne "CLOCK"} {
      lappend wrong "$name [$mterm getSigType]"
    } elseif {[llength [$mterm getMPins]] == 0} {
      lappend wrong "$name without shape"
    }
  }
  set extra [expr {[llength [$master getMTerms]] - [dict size $ports] - [dict size $supplies]}]
  views::check lef_pins [expr {![llength $wrong] && $extra == 0}] \
    "[dict size $ports] signal pins[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}], $extra extra"

  dict for {name entry} $supplies {
    lassign $entry type straps feeds
    set mterm [$master findMTerm $name]
    set shapes 0
    set off_layer 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          if {[[$box getTechLayer] getName] ne "met5"} {
            incr off_layer
          }
        }
      }
    }
    views::check lef_supply_$name [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && $shapes == $straps + $feeds && $off_layer == 0}] \
      "$shapes met5 shapes for $straps straps and $feeds feed points"
  }
}

# Netlist
set ::corners {tt_025C_1v80}
read_timing_views
read_verilog $views::netlist
link_design $views::block
set linked [ord::get_db_block]
set wrong {}
dict for {name entry} $ports {
  set bterm [$linked findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne [lindex $entry 0]} {
    lappend wrong $name
  }
}
set supply_ports 0
foreach bterm [$linked getBTerms] {
  if {[dict exists $supplies [$bterm getName]]} {
    incr supply_ports
  }
}
set extra [expr {[llength [$linked getBTerms]] - [dict size $ports] - $supply_ports}]
views::check netlist [expr {![llength $wrong] && $extra == 0 && [llength [$linked getInsts]] == $instances}] \
  "[file tail $views::netlist]: [llength [$linked getInsts]] instances against $instances,\
   [llength $wrong] ports missing or turned, $extra extra, $supply_ports supply ports"

# Liberty models
# Each model must have every port with its direction, the clocks as clocks with their clock tree paths,
# and setup, hold and clock-to-output arcs.
foreach corner $::env(VIEWS_CORNERS) {
  set library_name ${views::block}_$corner
  set path $views::out/lib/$library_name.lib
  if {[catch {read_liberty $path} message]} {
    views::check liberty_$corner 0 "$path does not read: $message"
    continue
  }
  set library [sta::find_liberty $library_name]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $views::block]}]
  if {$cell eq "NULL"} {
    views::check liberty_$corner 0 "no cell $views::block in library $library_name"
    continue
  }

  set wrong {}
  set clocks {}
  dict for {name entry} $ports {
    lassign $entry direction clock
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set found [string toupper [sta::liberty_port_direction $port]]
    if {$found ne $direction} {
      lappend wrong "$name $found"
    }
    if {[get_property $port is_clock] != $clock} {
      lappend wrong "$name clock [get_property $port is_clock]"
    }
    if {$clock} {
      lappend clocks $name
    }
  }
  dict for {name entry} $supplies {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL" || ![$port is_pwr_gnd]} {
      lappend wrong "$name not a supply pin"
    }
  }
  set bits 0
  foreach pin [get_lib_pins $library_name/$views::block/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      incr bits
    }
  }
  views::check liberty_$corner [expr {![llength $wrong] && $bits == [dict size $ports] && [llength $clocks]}] \
    "$bits port bits against [dict size $ports], supplies [join [dict keys $supplies] {, }], clocks [join $clocks {, }][expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"

  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set related [expr {[$arc_set from] eq "NULL" ? [get_full_name [$arc_set to]] : [get_full_name [$arc_set from]]}]
    dict incr roles "$related [$arc_set role]"
  }
  foreach clock $clocks {
    set missing {}
    foreach role {"min clock tree path" "max clock tree path" "setup" "hold" "Reg Clk to Q"} {
      if {![dict exists $roles "$clock $role"]} {
        lappend missing $role
      }
    }
    set counts [lmap role {setup hold "Reg Clk to Q"} {
      expr {[dict exists $roles "$clock $role"] ? [dict get $roles "$clock $role"] : 0}
    }]
    views::check liberty_arcs_${corner}_$clock [expr {![llength $missing]}] \
      "setup, hold and clock-to-output arcs [join $counts /][expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]"

    # Clock tree paths, rising edge, for the report
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\") \{" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tree {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {$start >= 0 && [regexp $pattern $section -> value]} {
        lappend tree "$kind $value"
      }
    }
    puts "model $corner $clock clock tree path, rising: [join $tree {, }]"
  }
}

if {$views::failures} {
  error "check: $views::failures checks failed"
}
puts "check: all passed"
