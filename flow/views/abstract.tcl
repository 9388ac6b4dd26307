# Abstract LEF and netlists of a final database, and the port list that the read-back checks compare with

namespace eval views {
  variable block $::env(VIEWS_BLOCK)
  variable out $::env(VIEWS_OUT)
  variable work $::env(VIEWS_OUT)/work
}

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

read_db $::env(VIEWS_ODB)
set chip [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
lassign [box_microns [$chip getDieArea]] die_x0 die_y0 die_x1 die_y1

proc views::slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc views::spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc views::um {value} {
  return [format %.3f $value]
}

proc views::rect {box} {
  return "        RECT  [join [lmap value $box {views::um $value}] { }] ;"
}

# Clock ports
# The ports that the typical model marks as clocks get USE CLOCK in the LEF.
read_liberty $views::out/lib/${views::block}_tt_025C_1v80.lib
set clock_ports [lmap port [get_lib_pins -filter "is_clock==1" ${views::block}_tt_025C_1v80/$views::block/*] {get_name $port}]
if {![llength $clock_ports]} {
  error "abstract: the typical model has no clock port"
}

# Antenna areas of the cell pins, from the LEFs that the flow reads
set antenna [dict create]
foreach path [list $platform/lef/sky130_fd_sc_hd_merged.lef $sram_views/$sram_master.lef] {
  set master ""
  set pin ""
  foreach line [split [views::slurp $path] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {$master ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s*;} $line -> kind area]} {
      dict set antenna $master/$pin $kind $area
    }
  }
}

# Port nets' gate and diffusion areas
# OpenROAD's abstract has no antenna values, so a chip net into the block would be checked without the
# gates that it charges. Each port gets the gate area of every input on its net inside the block and the
# diffusion area of its drivers and diodes.
proc views::port_antenna {bterm} {
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::antenna $key GATE]} {
      set gate [expr {$gate + [dict get $::antenna $key GATE]}]
    }
    if {[dict exists $::antenna $key DIFF]} {
      set diff [expr {$diff + [dict get $::antenna $key DIFF]}]
    }
  }
  return [list $gate $diff]
}

# Supply straps and feed points
# The feed points are the met5 pins at both ends of every strap, where the chip connects. Some are in the
# database twice, once as a pin of their own and once in a pin that holds all of them, so they are merged.
set supplies {}
set straps [dict create]
set feeds [dict create]
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend supplies $name
  dict set straps $name {}
  dict set feeds $name {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $met5} {
        # A piece that does not reach both edges has no feed point, so it stays in the obstruction. In run f9
        # the VDD strap in the south margin band is cut into three pieces that the met4 straps feed.
        lassign [box_microns $wire] x0 - x1 -
        if {abs($x0 - $die_x0) > 0.001 || abs($x1 - $die_x1) > 0.001} {
          puts "abstract: $name met5 piece [box_microns $wire] reaches no edge and is left in the obstruction"
          continue
        }
        dict lappend straps $name [box_microns $wire]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $met5} {
        error "abstract: $name has a pin on [[$box getTechLayer] getName], not met5"
      }
      set feed [box_microns $box]
      if {$feed ni [dict get $feeds $name]} {
        dict lappend feeds $name $feed
      }
    }
  }
  dict set straps $name [lsort -real -index 1 [dict get $straps $name]]
  dict set feeds $name [lsort -real -index 1 [lsort -real -index 0 [dict get $feeds $name]]]
}

# Every strap runs from edge to edge with a feed point at each end
foreach name $supplies {
  foreach strap [dict get $straps $name] {
    lassign $strap x0 y0 x1 y1
    if {abs($x0 - $die_x0) > 0.001 || abs($x1 - $die_x1) > 0.001} {
      error "abstract: $name strap at y $y0 does not run from edge to edge"
    }
    set ends 0
    foreach feed [dict get $feeds $name] {
      lassign $feed fx0 fy0 fx1 fy1
      if {abs($fy0 - $y0) < 0.001 && abs($fy1 - $y1) < 0.001 && (abs($fx0 - $die_x0) < 0.001 || abs($fx1 - $die_x1) < 0.001)} {
        incr ends
      }
    }
    if {$ends != 2} {
      error "abstract: $name strap at y $y0 has $ends feed points, not one at each end"
    }
  }
  if {[llength [dict get $feeds $name]] != 2 * [llength [dict get $straps $name]]} {
    error "abstract: $name has [llength [dict get $feeds $name]] feed points for [llength [dict get $straps $name]] straps"
  }
}

proc views::supply_pin {name use} {
  set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;"]
  lappend lines "    # feed points, where the chip connects"
  foreach feed [dict get $::feeds $name] {
    lappend lines "    PORT" "      LAYER met5 ;" [views::rect $feed] "    END"
  }
  lappend lines "    # met5 straps across the block"
  foreach strap [dict get $::straps $name] {
    lappend lines "    PORT" "      LAYER met5 ;" [views::rect $strap] "    END"
  }
  lappend lines "  END $name"
  return $lines
}

# Abstract
# Every layer is blocked over the whole block, as OpenROAD writes it with -bloat_occupied_layers, but for
# met5, where the obstruction leaves the straps out so that they can be supply pins.
set raw $views::work/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set lines {}
set pin ""
set pin_lines {}
set layer ""
set met5_obstructions 0
set antenna_pins 0
set supply_pins 0
foreach line [split [string trimright [views::slurp $raw] \n] \n] {
  if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> pin]} {
    set pin_lines [list $line]
    continue
  }
  if {$pin ne ""} {
    lappend pin_lines $line
    if {$line ne "  END $pin"} {
      continue
    }
    set bterm [$chip findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "abstract: the abstract has a pin $pin that the database lacks"
    }
    if {$pin in $supplies} {
      lappend lines {*}[views::supply_pin $pin [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]]
      incr supply_pins
    } else {
      lassign [views::port_antenna $bterm] gate diff
      foreach pin_line $pin_lines {
        if {$pin in $clock_ports && $pin_line eq "    USE SIGNAL ;"} {
          set pin_line "    USE CLOCK ;"
        }
        lappend lines $pin_line
        if {[string match "    DIRECTION *" $pin_line]} {
          if {$gate > 0} {
            lappend lines "    ANTENNAGATEAREA [format %.4f $gate] ;"
          }
          if {$diff > 0} {
            lappend lines "    ANTENNADIFFAREA [format %.4f $diff] ;"
          }
          if {$gate > 0 || $diff > 0} {
            incr antenna_pins
          }
        }
      }
    }
    set pin ""
    continue
  }
  if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend lines $line
    continue
  }
  if {$layer eq "met5" && [regexp {^\s+RECT\s+(.*) ;$} $line -> numbers]} {
    if {[llength $numbers] != 4 || abs([lindex $numbers 2] - $die_x1) > 0.001 || abs([lindex $numbers 3] - $die_y1) > 0.001} {
      error "abstract: met5 obstruction $numbers is not the whole block"
    }
    set all_straps [lsort -real -index 1 [concat {*}[dict values $straps]]]
    set bottom $die_y0
    foreach strap [concat $all_straps [list [list $die_x0 $die_y1 $die_x1 $die_y1]]] {
      lassign $strap - y0 - y1
      if {$y0 > $bottom + 0.001} {
        lappend lines [string map {"        " "     "} [views::rect [list $die_x0 $bottom $die_x1 $y0]]]
        incr met5_obstructions
      }
      set bottom $y1
    }
    continue
  }
  lappend lines $line
}
if {$supply_pins != [llength $supplies] || $met5_obstructions == 0} {
  error "abstract: $supply_pins of [llength $supplies] supply pins rewritten, $met5_obstructions met5 obstructions"
}
views::spill $views::out/$views::block.lef "[join $lines \n]\n"
puts "abstract: [llength [$chip getBTerms]] pins, $antenna_pins with antenna areas, clocks $clock_ports"
foreach name $supplies {
  puts "abstract: $name [llength [dict get $straps $name]] met5 straps, [llength [dict get $feeds $name]] feed points"
}

# Netlists without filler, with and without supply pins
set fill_masters {}
set logic_instances 0
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  } else {
    incr logic_instances
  }
}
set fill_masters [lsort -unique $fill_masters]
write_verilog -remove_cells $fill_masters $views::out/netlist/$views::block.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $views::out/netlist/$views::block.pg.v

# Port list
set manifest [list "die [views::um [expr {$die_x1 - $die_x0}]] [views::um [expr {$die_y1 - $die_y0}]]" \
  "instances $logic_instances"]
foreach bterm [$chip getBTerms] {
  set name [$bterm getName]
  if {$name in $supplies} {
    lappend manifest "supply $name [$bterm getSigType] [llength [dict get $straps $name]] [llength [dict get $feeds $name]]"
  } else {
    lappend manifest "port $name [$bterm getIoType] [expr {$name in $clock_ports}]"
  }
}
views::spill $views::work/ports.txt "[join $manifest \n]\n"
puts "abstract: netlists of $logic_instances instances, filler left out"
