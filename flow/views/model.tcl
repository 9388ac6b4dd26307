# Liberty timing model and clock figures of one corner, in a session of its own
#
# With several corners loaded, a model gets the slow corner's clock-to-output at the fast corner, so each
# corner is written alone. Settings are kept in a namespace, because the SDC is sourced at global level.

namespace eval views {
  variable block $::env(VIEWS_BLOCK)
  variable corner $::env(VIEWS_CORNER)
  variable out $::env(VIEWS_OUT)
}

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
set ::corners [list $views::corner]

read_db $::env(VIEWS_ODB)
read_timing_views
read_spef $::env(VIEWS_SPEF_FILE)

# Parasitic annotation
# Only drivers without routed wire may stay unannotated: unconnected outputs, the tie cells' outputs
# and unread inputs.
proc views::bare_drivers {} {
  set count 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr count
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation
set views::annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $views::annotation -> views::unannotated]} {
  error "model: no count in report_parasitic_annotation:\n$views::annotation"
}
set views::bare [views::bare_drivers]
if {$views::unannotated != $views::bare} {
  error "model: $views::unannotated drivers without parasitics, where $views::bare have no routed wire"
}

# Constraints
# The clocks are propagated through the built tree, and the port budgets count from its mean arrival.
set ::clock_tree_built 1
source $::env(VIEWS_MODEL_SDC)

# Clock figures
set views::lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 3
  set latency [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $latency -> early late]} {
    error "model: no rising latency of $clock in report_clock_latency:\n$latency"
  }
  set mean [mean_clock_arrival $clock]
  lappend views::lines [format "%-13s %-12s earliest %6.3f  mean %6.3f  latest %6.3f" \
    $views::corner $clock $early $mean $late]
}
lappend views::lines [format "%-13s %-12s setup %+.3f  hold %+.3f with undriven inputs  unannotated drivers %d" \
  $views::corner "slack" \
  [sta::worst_slack -max] [sta::worst_slack -min] $views::unannotated]

# Ports timed through an SRAM pin, whose arcs rest on the SRAM's typical-only model
set views::sram_pins [get_pins -quiet *u_macro/*]
set views::sram_ports {}
foreach min_max {max min} {
  foreach path_end [find_timing_paths -from [all_inputs] -to $views::sram_pins -path_delay $min_max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend views::sram_ports [get_full_name [get_property $path_end startpoint]]
  }
  foreach path_end [find_timing_paths -from $views::sram_pins -to [all_outputs] -path_delay $min_max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend views::sram_ports [get_full_name [get_property $path_end endpoint]]
  }
}
set views::sram_ports [lsort -unique $views::sram_ports]
lappend views::lines [format "%-13s %-12s %d SRAM pins, ports timed through them: %s" $views::corner "sram" \
  [llength $views::sram_pins] [expr {[llength $views::sram_ports] ? [join $views::sram_ports {, }] : "none"}]]
set channel [open $views::out/reports/clocks_$views::corner.txt w]
puts $channel [join $views::lines \n]
close $channel
puts [join $views::lines \n]

# Model
set views::library $views::out/lib/${views::block}_$views::corner.lib
write_timing_model -library_name ${views::block}_$views::corner -cell_name $views::block $views::library.tmp

# Supplies and area
# write_timing_model writes the supply ports as plain inputs, which the chip's timer would take for
# unconstrained data inputs, so they become pg_pins at the corner's voltage. The area becomes the
# block's footprint in place of its cells' sum.
set channel [open $views::library.tmp r]
set views::text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $views::text -> views::volts]} {
  error "model: no nom_voltage in the model"
}
set views::maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  lappend views::maps "  voltage_map ($name, [format %.2f [expr {$type eq "POWER" ? $views::volts : 0}]]);"
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $views::text $replacement views::text] != 1} {
    error "model: supply $name is not a plain input pin of the model"
  }
}
set views::die [[ord::get_db_block] getDieArea]
set views::area [format %.3f [expr {[$views::die dx] * [$views::die dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]]
if {[regsub {\n(\s*)area : [0-9.]+\s*;?\s*\n} $views::text "\n\\1area : $views::area;\n" views::text] != 1 ||
    [regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+;\n)} $views::text "\\1[join $views::maps \n]\n" views::text] != 1} {
  error "model: no cell area or nom_voltage line to rewrite"
}
set channel [open $views::library.tmp w]
puts -nonewline $channel $views::text
close $channel
file rename -force $views::library.tmp $views::library
puts "model: $views::library"
