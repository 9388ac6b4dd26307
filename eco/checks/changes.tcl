#!/usr/bin/env tclsh
# Instances that the ECO changed beyond the one-for-one swaps of banned cells, against 5% of the
# frozen design's instances
#
# Counting rule. Instances are matched by name between the frozen final DEF and the ECO's final DEF.
# Filler cells (every master of LEF class CORE SPACER: sky130_fd_sc_hd__fill_*, sky130_ef_sc_hd__fill_8
# and fakediode_2) are left out, because the finish stage removes them all and fills every gap again,
# so their names and number follow the other cells and they connect to nothing. Well taps
# (tapvpwrvgnd_1) are left out of the share, because they carry no logic and every stage keeps them
# LOCKED; any change to one fails the check on its own. Every other instance counts, antenna diodes
# included. A swap is an instance whose frozen master is on the kit update's don't-use list and whose
# ECO master is not, with the same Liberty function on every output, wherever the wider cell was
# legalized; a swapped cell that also moved is reported as such. Each other instance counts once, as
# added, removed, resized (another master) or moved (same master, other origin or orientation).

source [file join [file dirname [file normalize [info script]]] def.tcl]

set usage "usage: eco/checks/changes.tcl --start DEF --eco DEF --kit DIR --liberty LIB \[--limit PERCENT\]"
set given [check_arguments $argv $usage {start eco kit liberty limit}]
foreach key {start eco kit liberty} {
  if {![dict exists $given $key]} {
    puts stderr $usage
    exit 2
  }
}
set limit [expr {[dict exists $given limit] ? [lindex [dict get $given limit] 0] : 5.0}]

proc fail {message} {
  puts "CHECK changes FAIL: $message"
  exit 1
}

proc is_filler {master} {
  return [regexp {^sky130_(fd|ef)_sc_hd__(fill_\d+|fakediode_2)$} $master]
}

proc is_tap {master} {
  return [string match sky130_fd_sc_hd__tapvpwrvgnd_* $master]
}

# Output functions of every cell, as "pin=function" pairs
proc read_functions {path} {
  set channel [open $path r]
  set functions [dict create]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      dict lappend functions $cell "$pin=[string map {" " ""} $function]"
    }
  }
  close $channel
  return $functions
}

if {[catch {
  set start [read_def [lindex [dict get $given start] 0]]
  set eco [read_def [lindex [dict get $given eco] 0]]
  set functions [read_functions [lindex [dict get $given liberty] 0]]
  set channel [open [lindex [dict get $given kit] 0]/dont_use.txt r]
  set banned [regexp -all -inline {\S+} [read $channel]]
  close $channel
} message]} {
  fail $message
}
if {[llength $banned] == 0} {
  fail "the don't-use list is empty"
}
if {[dict size $functions] == 0} {
  fail "no cell function in the Liberty file"
}

set start_components [dict get $start components]
set eco_components [dict get $eco components]
set counts [dict create counted 0 swapped 0 swapped_moved 0 added 0 removed 0 resized 0 moved 0 taps 0]
set examples [dict create]

proc value_of {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

proc note {kind name} {
  dict incr ::counts $kind
  if {[llength [value_of $::examples $kind]] < 5} {
    dict lappend ::examples $kind $name
  }
}

dict for {name place} $start_components {
  set master [lindex $place 0]
  if {[is_filler $master]} {
    continue
  }
  set now [expr {[dict exists $eco_components $name] ? [dict get $eco_components $name] : ""}]
  if {[is_tap $master]} {
    if {$now ne $place} {
      note taps $name
    }
    continue
  }
  dict incr counts counted
  if {$now eq ""} {
    note removed $name
    continue
  }
  set new_master [lindex $now 0]
  set same_place [expr {[lrange $now 1 end] eq [lrange $place 1 end]}]
  if {$new_master ne $master} {
    if {$master in $banned && $new_master ni $banned && [dict exists $functions $master] &&
        [lsort [dict get $functions $master]] eq [lsort [value_of $functions $new_master]]} {
      note swapped $name
      if {!$same_place} {
        note swapped_moved $name
      }
    } else {
      note resized $name
    }
  } elseif {!$same_place} {
    note moved $name
  }
}
dict for {name place} $eco_components {
  set master [lindex $place 0]
  if {![dict exists $start_components $name] && ![is_filler $master]} {
    if {[is_tap $master]} {
      note taps $name
    } else {
      note added $name
    }
  }
}

set counted [dict get $counts counted]
set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set share [expr {100.0 * $changed / $counted}]
set share_with_moves [expr {100.0 * ($changed + [dict get $counts swapped_moved]) / $counted}]
puts [format "frozen instances counted   %7d  (fillers and taps left out)" $counted]
foreach kind {swapped swapped_moved added removed resized moved taps} {
  puts [format "%-26s %7d  %s" [string map {_ " and "} $kind] [dict get $counts $kind] [value_of $examples $kind]]
}
puts [format "changed beyond the swaps   %7d  %.2f%% against %.1f%% (%.2f%% with the moved swaps)" \
  $changed $share $limit $share_with_moves]
if {[dict get $counts taps] > 0} {
  fail "[dict get $counts taps] well taps added, removed or moved"
}
if {$share >= $limit} {
  fail [format "%.2f%% of the frozen instances changed beyond the swaps, at least %.1f%%" $share $limit]
}
puts [format "CHECK changes PASS: %.2f%% changed beyond the swaps" $share]
