#!/usr/bin/env tclsh
# Late kit release applied to run-time copies of the kit: don't-use list, layer RC, extraction rules
#   tclsh eco/kit_update.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh eco/kit_update.tcl OUTPUT_DIR"
  exit 2
}
set out [lindex $argv 0]

set factor 1.12
set scaled_layers {met1 met2 met3}
set banned_cells {
  sky130_fd_sc_hd__mux2_1
  sky130_fd_sc_hd__mux4_1
  sky130_fd_sc_hd__xor2_1
  sky130_fd_sc_hd__xnor2_1
}
set banned_patterns {sky130_fd_sc_hd__clkdlybuf4s*}

proc fail {message} {
  puts stderr "kit_update: $message"
  exit 1
}

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set pdk $::env(PDK_ROOT)/sky130A

proc slurp {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc scale {value} {
  return [format %.8g [expr {$value * $::factor}]]
}

# Nothing is written until every input has been read and checked, so a failed run leaves no partial kit
set outputs [dict create]
set summary {}

# Banned cells, by query of every installed Liberty file
set liberty_files [lsort [glob -nocomplain $pdk/libs.ref/sky130_fd_sc_hd/lib/*.lib]]
if {[llength $liberty_files] == 0} {
  fail "no Liberty file in $pdk/libs.ref/sky130_fd_sc_hd/lib"
}
set dont_use {}
foreach path $liberty_files {
  set cells {}
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [slurp $path]] {
    lappend cells $name
  }
  foreach name $banned_cells {
    if {$name ni $cells} {
      fail "banned cell $name is not in [file tail $path]"
    }
    lappend dont_use $name
  }
  foreach pattern $banned_patterns {
    set matches [lsearch -all -inline -glob $cells $pattern]
    if {[llength $matches] == 0} {
      fail "no cell of [file tail $path] matches $pattern"
    }
    lappend dont_use {*}$matches
  }
}
set dont_use [lsort -unique $dont_use]
dict set outputs dont_use.txt "[join $dont_use \n]\n"
set dont_use_tcl "# Written by eco/kit_update.tcl: cells banned by the late kit release\n"
foreach name $dont_use {
  append dont_use_tcl "set_dont_use $name\n"
}
dict set outputs dont_use.tcl $dont_use_tcl
lappend summary "Don't use: [llength $dont_use] cells, found in each of [llength $liberty_files] Liberty files"
foreach name $dont_use {
  lappend summary "  $name"
}
lappend summary ""

# Layer RC for placement and routing estimates
# set_wire_rc -layer takes its values from the set_layer_rc lines above it, so only those are changed.
set setrc_path $platform/setRC.tcl
set setrc "# Written by eco/kit_update.tcl from $setrc_path, capacitance of [join $scaled_layers {, }] times $factor\n"
set command ""
set found [dict create]
set number 0
foreach line [split [string trimright [slurp $setrc_path] \n] \n] {
  incr number
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  set words [string trim $command]
  if {$words ne "" && [string index $words 0] ne "#" && [lindex $words 0] in {set_layer_rc set_wire_rc}} {
    set layer_at [lsearch -exact $words -layer]
    set layer [expr {$layer_at < 0 ? "" : [lindex $words $layer_at+1]}]
    set has_capacitance [regexp -indices -- {-capacitance\s+(\S+)} $command -> range]
    if {$has_capacitance && $layer eq ""} {
      fail "$setrc_path:$number sets a capacitance without -layer"
    }
    if {$layer in $scaled_layers && ($has_capacitance || [lindex $words 0] eq "set_layer_rc")} {
      if {!$has_capacitance || ![string is double -strict [set old [string range $command {*}$range]]]} {
        fail "$setrc_path:$number has no numeric -capacitance for $layer"
      }
      if {[dict exists $found $layer]} {
        fail "$setrc_path:$number sets $layer a second time"
      }
      set new [format %.6e [expr {$old * $factor}]]
      set command [string replace $command {*}$range $new]
      dict set found $layer [list $old $new]
    }
  }
  append setrc $command\n
  set command ""
}
foreach layer $scaled_layers {
  if {![dict exists $found $layer]} {
    fail "$setrc_path has no set_layer_rc capacitance for $layer"
  }
}
dict set outputs setRC.tcl $setrc
lappend summary "Layer RC: setRC.tcl from $setrc_path (pF/um)"
dict for {layer values} $found {
  lappend summary "  $layer capacitance [lindex $values 0] -> [lindex $values 1]"
}
lappend summary ""

# Routing layers in order, which the rules number from 1
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set routing {}
set lef_width [dict create]
set layer ""
foreach line [split [slurp $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
    set layer ""
  } elseif {$layer ne ""} {
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "ROUTING" && ![dict exists $lef_width $layer] && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
      lappend routing $layer
      dict set lef_width $layer $width
    }
  }
}
set scaled_metals {}
foreach layer $scaled_layers {
  set index [lsearch -exact $routing $layer]
  if {$index < 0} {
    fail "$layer is not a routing layer of $tech_lef"
  }
  lappend scaled_metals [expr {$index + 1}]
}

# Extraction rules
# Rows of OVER, UNDER, OVERUNDER and DIAGUNDER tables are: spacing (um), coupling capacitance and fringe
# capacitance (pF/um), resistance. Both capacitance columns are scaled. RESOVER tables hold only spacings
# and resistance, so they are checked and copied as they are.
proc scale_rules {path} {
  global routing lef_width scaled_metals
  set text {}
  set counts [dict create]
  set state top
  set number 0
  foreach line [split [string trimright [slurp $path] \n] \n] {
    incr number
    set where "[file tail $path]:$number"
    set words [regexp -all -inline {\S+} $line]
    if {$state eq "rows"} {
      if {$line eq "END DIST"} {
        if {$rows != $count} {
          fail "$where: $rows rows where the table says $count"
        }
        set state tables
      } elseif {[llength $words] != 4 || ![string is double -strict [lindex $words 0]] ||
                ![string is double -strict [lindex $words 1]] || ![string is double -strict [lindex $words 2]] ||
                ![string is double -strict [lindex $words 3]]} {
        fail "$where: not a table row: $line"
      } elseif {[incr rows] > $count} {
        fail "$where: more rows than the table's $count"
      } elseif {$metal in $scaled_metals && $kind ne "RESOVER"} {
        lassign $words spacing coupling fringe resistance
        set line "$spacing [::scale $coupling] [::scale $fringe] $resistance"
        dict incr counts $metal,rows
        dict incr counts $metal,values [expr {($coupling != 0) + ($fringe != 0)}]
      }
    } elseif {$line eq ""} {
    } elseif {$state eq "top" && [regexp {^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|DensityRate(\s+\S+)+)$} $line]} {
    } elseif {$state eq "top" && [regexp {^LayerCount (\d+)$} $line -> layers]} {
      if {$layers != [llength $routing]} {
        fail "$where: $layers layers against [llength $routing] routing layers in the technology LEF"
      }
    } elseif {$state eq "top" && [regexp {^DensityModel (\d+)$} $line -> model]} {
      set state metals
    } elseif {$state in {metals tables} && $line eq "END DensityModel $model"} {
      set state top
    } elseif {$state in {metals tables} && [regexp {^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)$} $line -> metal kind]} {
      if {$metal < 1 || $metal > [llength $routing]} {
        fail "$where: no routing layer $metal"
      }
      set state widths
    } elseif {$state eq "widths" && [regexp {^WIDTH Table (\d+) entries:((\s+\S+)*)\s*$} $line -> entries widths]} {
      set layer [lindex $routing $metal-1]
      if {[llength $widths] != $entries} {
        fail "$where: $entries widths announced, [llength $widths] given"
      }
      if {$entries > 0 && [lsearch -exact -real $widths [dict get $lef_width $layer]] < 0} {
        fail "$where: widths $widths of Metal $metal do not include the LEF width of $layer"
      }
      set state tables
    } elseif {$state eq "tables" && [regexp {^Metal \d+ [A-Z]+ \d+( UNDER \d+)?$} $line]} {
      set form [expr {$kind eq "OVERUNDER" ? "Metal $metal OVER * UNDER *" : "Metal $metal $kind *"}]
      if {![string match $form $line] || [llength $words] != ($kind eq "OVERUNDER" ? 6 : 4)} {
        fail "$where: table $line inside Metal $metal $kind"
      }
      if {$metal in $scaled_metals && $kind ne "RESOVER"} {
        dict incr counts $metal,tables
      }
    } elseif {$state eq "tables" && [regexp {^DIST count (\d+) width (\S+)$} $line -> count width]} {
      if {[lsearch -exact -real $widths $width] < 0} {
        fail "$where: width $width is not in the width table of Metal $metal $kind"
      }
      set rows 0
      set state rows
    } else {
      fail "$where: not understood: $line"
    }
    append text $line\n
  }
  if {$state ne "top"} {
    fail "[file tail $path] ends inside a table"
  }
  foreach metal $scaled_metals {
    if {![dict exists $counts $metal,rows]} {
      fail "[file tail $path] has no capacitance table for [lindex $routing $metal-1]"
    }
  }
  return [list $text $counts]
}

# Sign-off reads the openlane *.calibre rules, and the flow's own reports read the platform's copy
set rules_files {}
foreach corner {min nom max} {
  lappend rules_files $pdk/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
}
lappend rules_files $platform/rcx_patterns.rules
lappend summary "Extraction rules: capacitance times $factor in tables whose wire is on [join $scaled_layers {, }]"
lappend summary "  (capacitances counts the nonzero coupling and fringe entries that were scaled)"
lappend summary [format "  %-36s %-6s %6s %6s %12s" file layer tables rows capacitances]
foreach path $rules_files {
  lassign [scale_rules $path] text counts
  dict set outputs [file tail $path] $text
  foreach metal $scaled_metals {
    lappend summary [format "  %-36s %-6s %6d %6d %12d" [file tail $path] [lindex $routing $metal-1] \
      [dict get $counts $metal,tables] [dict get $counts $metal,rows] [dict get $counts $metal,values]]
  }
}
lappend summary "  from [file dirname [lindex $rules_files 0]] and $platform"
lappend summary "  rules Metal N is routing layer N of $tech_lef: [join $routing {, }]"

# Outputs
dict set outputs summary.txt "Kit update written by eco/kit_update.tcl\n\n[join $summary \n]\n"
file mkdir $out
dict for {name text} $outputs {
  set channel [open $out/$name.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $out/$name.tmp $out/$name
}
puts "kit_update: [dict size $outputs] files written to $out"
