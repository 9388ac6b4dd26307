#!/usr/bin/env tclsh
# Die area, every macro's position and orientation, and every pin's shapes, between the frozen final
# DEF and the ECO's final DEF

source [file join [file dirname [file normalize [info script]]] def.tcl]

set usage "usage: eco/checks/frozen_layout.tcl --start DEF --eco DEF"
set given [check_arguments $argv $usage {start eco}]
foreach key {start eco} {
  if {![dict exists $given $key]} {
    puts stderr $usage
    exit 2
  }
}

if {[catch {
  set start [read_def [lindex [dict get $given start] 0]]
  set eco [read_def [lindex [dict get $given eco] 0]]
} message]} {
  puts "CHECK frozen_layout FAIL: $message"
  exit 1
}

set failures {}

# Die area
if {[dict get $start diearea] ne [dict get $eco diearea]} {
  lappend failures "die area [dict get $eco diearea], frozen [dict get $start diearea]"
}

# Macros: every component whose master is not a standard cell
proc macros {components} {
  set found [dict create]
  dict for {name place} $components {
    if {![regexp {^sky130_(fd|ef)_sc_hd__} [lindex $place 0]]} {
      dict set found $name $place
    }
  }
  return $found
}
set start_macros [macros [dict get $start components]]
set eco_macros [macros [dict get $eco components]]
if {[dict size $start_macros] == 0} {
  lappend failures "no macro in the frozen DEF"
}
dict for {name place} $start_macros {
  if {![dict exists $eco_macros $name]} {
    lappend failures "macro $name is missing"
  } elseif {[dict get $eco_macros $name] ne $place} {
    lappend failures "macro $name is at {[dict get $eco_macros $name]}, frozen {$place}"
  }
}
dict for {name place} $eco_macros {
  if {![dict exists $start_macros $name]} {
    lappend failures "macro $name is new"
  }
}

# Pins: the whole statement of each, with its layers, shapes and placement
set start_pins [dict get $start pins]
set eco_pins [dict get $eco pins]
dict for {name statement} $start_pins {
  if {![dict exists $eco_pins $name]} {
    lappend failures "pin $name is missing"
  } elseif {[dict get $eco_pins $name] ne $statement} {
    lappend failures "pin $name differs: [dict get $eco_pins $name]"
  }
}
dict for {name statement} $eco_pins {
  if {![dict exists $start_pins $name]} {
    lappend failures "pin $name is new"
  }
}

puts "die area [dict get $eco diearea]"
puts "macros [dict size $start_macros] frozen, [dict size $eco_macros] in the ECO"
puts "pins [dict size $start_pins] frozen, [dict size $eco_pins] in the ECO"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "CHECK frozen_layout FAIL: [llength $failures] differences"
  exit 1
}
puts "CHECK frozen_layout PASS: die area, [dict size $start_macros] macros and [dict size $start_pins] pins unchanged"
