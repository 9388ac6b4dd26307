# Clock insertion, skew, clock slew and SRAM capture hold on the routed layout, at every corner and mode

# settings
# Every setting comes from a CLOCK_TREE_* variable, so that the SDC, which is sourced at global level, cannot
# overwrite one.
proc setting {name} {
  set defaults [dict create \
    KIT $::env(PDK_ROOT)/sky130A \
    PLATFORM $::env(FLOW_HOME)/platforms/sky130hd \
    CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} \
    CLOCKS {clk s_axil_aclk} \
    SRAM sky130_sram_2kbyte_1rw1r_32x512_8 \
    SRAM_LIB "" \
    SRAM_CLOCK_PINS {clk0 clk1} \
    SRAM_READ_CLOCK clk1 \
    SRAM_READ_DATA dout1 \
    INSERTION_LIMIT 4.0 \
    SKEW_LIMIT 0.7 \
    SLEW_LIMIT "" \
    HOLD_UNCERTAINTY 0.05 \
    HAZARD_CRPR 0 \
    THREADS 2 \
    OUT build/clock_tree \
    ODB "" DEF "" LEFS "" SDC "" SPEF "" PARASITICS "" RC_TCL "" RULES "" OPENROAD openroad]
  set key CLOCK_TREE_$name
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  return [dict get $defaults $name]
}

namespace eval clock_tree {
  variable session {}
  variable report_lines {}
  variable check_lines {}
  variable failed 0
  variable clock_slew_limits {}
  variable design_slew_limit ""
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc read_layout {} {
  set odb [setting ODB]
  if {$odb ne ""} {
    read_db $odb
    return
  }
  set platform [setting PLATFORM]
  set lefs [setting LEFS]
  if {$lefs eq ""} {
    set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
                [setting KIT]/libs.ref/sky130_sram_macros/lef/[setting SRAM].lef]
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def [setting DEF]
}

# SPEF hierarchy divider
proc spef_divider {path} {
  set channel [open $path r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  return $divider
}

proc read_parasitics {path} {
  sta::set_path_divider [spef_divider $path]
  read_spef $path
  sta::set_path_divider /
}

# OpenRCX session
# Rules and cut resistances follow the sign-off command, which sets the kit's via resistances because neither
# the rules nor the technology LEF hold them.
proc extract_session {corner spef} {
  read_layout
  set tech [ord::get_db_tech]
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
      $found setResistance $ohms
    }
  }
  # RULES names another folder of the same rule files, such as the kit update's
  set folder [expr {[setting RULES] ne "" ? [setting RULES] : "[setting KIT]/libs.tech/openlane"}]
  set rules $folder/rules.openrcx.sky130A.[dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner].calibre
  if {![file readable $rules]} {
    error "no extraction rules at $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef.raw

  set channel [open $spef.raw r]
  set text [read $channel]
  close $channel
  if {[string first *D_NET $text] < 0} {
    error "extraction found no routed net"
  }
  # The layout is flat, so a slash inside a name would be taken for a module boundary by the SPEF reader.
  set names [string range $text 0 [string first *D_NET $text]]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
  }
  set channel [open $spef.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $spef.tmp $spef
  file delete $spef.raw
}

# Session results
proc say {text} {
  lappend ::clock_tree::report_lines $text
  puts $text
}

proc check {name object value limit passed {note ""}} {
  lassign $::clock_tree::session corner mode
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    set ::clock_tree::failed 1
  }
  set line "CHECK $name $object $corner $mode $value limit=$limit $status"
  if {$note ne ""} {
    append line " ($note)"
  }
  lappend ::clock_tree::check_lines $line
}

# Clock network walk
# From each driver along its wires to the loads, and through a cell where a live combinational arc reaches
# a pin that carries a clock (buffers, inverters, clock gates, muxes). Every other load is a sink.
proc live_edge {edge} {
  return [expr {![$edge is_disabled_constant] && ![$edge is_disabled_constraint] && ![$edge is_disabled_loop]
                && ![$edge is_disabled_cond_default]}]
}

proc out_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      lappend found [$edges next]
    }
    $edges finish
  }
  return $found
}

proc in_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      lappend found [$edges next]
    }
    $edges finish
  }
  return $found
}

proc clock_network {clock} {
  set pins {}
  set sinks {}
  set drivers {}
  set front [$clock sources]
  set seen {}
  foreach pin $front {
    dict set seen [get_full_name $pin] 1
  }
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    lappend pins $driver
    lappend drivers $driver
    foreach wire [out_edges $driver] {
      if {[$wire role] ne "wire"} continue
      set load [$wire to_pin]
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend pins $load
      set through 0
      foreach edge [out_edges $load] {
        if {[$edge role] ne "combinational" || ![live_edge $edge]} continue
        set next [$edge to_pin]
        if {![sta::is_clock $next]} continue
        set through 1
        if {![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend front $next
        }
      }
      if {!$through} {
        lappend sinks $load
      }
    }
  }
  return [list $pins $sinks $drivers]
}

# The edge at which a sink's checks are made, else its clock-to-output edge
proc active_transition {pin} {
  set launch ""
  foreach edge [out_edges $pin] {
    set role [$edge role]
    set arc [lindex [$edge timing_arcs] 0]
    if {$role eq "setup"} {
      return [$arc from_edge_name]
    }
    if {$launch eq "" && $role in {"Reg Clk to Q" "Latch En to Q"}} {
      set launch [$arc from_edge_name]
    }
  }
  return [expr {$launch eq "" ? "rise" : $launch}]
}

# Latest (max) or earliest (min) arrival of the clock's edges at the pin, from the clock edge, in seconds
proc clock_arrival {pin clock transition side} {
  set name [get_name $clock]
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_clock mark]} continue
      if {$tag_clock ne $name} continue
      set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  return $best
}

proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew $transition max])}]
    }
  }
  return $worst
}

# Slew limits as the SDC sets them
# Every set_max_transition ends in one of these two calls, so recording them catches each way of writing it.
proc record_slew_limits {} {
  rename ::sta::set_slew_limit_clk ::sta::clock_tree_slew_limit_clk
  rename ::sta::set_slew_limit_cell ::sta::clock_tree_slew_limit_cell
  proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      dict lappend ::clock_tree::clock_slew_limits [get_name $clock] $slew
    }
    ::sta::clock_tree_slew_limit_clk $clock $transition $path_type $min_max $slew
  }
  proc ::sta::set_slew_limit_cell {cell min_max slew} {
    if {$min_max eq "max"} {
      set ::clock_tree::design_slew_limit $slew
    }
    ::sta::clock_tree_slew_limit_cell $cell $min_max $slew
  }
}

# Hold time of a capture register's data pin, the larger of its rising and falling data arcs
proc hold_time {data_pin} {
  set worst ""
  foreach edge [in_edges $data_pin] {
    if {[$edge role] ne "hold"} continue
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delays $arc] {
        if {$worst eq "" || $delay > $worst} {
          set worst $delay
        }
      }
    }
  }
  return $worst
}

proc clock_pin_of {data_pin} {
  foreach edge [in_edges $data_pin] {
    if {[$edge role] eq "hold"} {
      return [$edge from_pin]
    }
  }
  return ""
}

# Registers whose data pin is reached from the macro's read data through buffers and logic. Repair can
# put ten buffers on a long read-data net, so the search goes 16 cells deep.
proc capture_registers {pin} {
  set found {}
  set front [list $pin]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach driver $front {
      foreach wire [out_edges $driver] {
        if {[$wire role] ne "wire"} continue
        set load [$wire to_pin]
        set name [get_full_name $load]
        if {[dict exists $seen $name] || [$load is_top_level_port]} continue
        dict set seen $name 1
        if {[clock_pin_of $load] ne ""} {
          dict set found $name $load
          continue
        }
        foreach edge [out_edges $load] {
          if {[$edge role] eq "combinational" && [live_edge $edge]} {
            lappend next_front [$edge to_pin]
          }
        }
      }
    }
    set front $next_front
  }
  return [dict values $found]
}

# The last pin that two clock paths share, from the source
proc common_pin {first second} {
  set first_pins [lreverse [[sta::vertex_worst_arrival_path [lindex [$first vertices] 0] max] pins]]
  set second_pins [lreverse [[sta::vertex_worst_arrival_path [lindex [$second vertices] 0] min] pins]]
  set common ""
  foreach a $first_pins b $second_pins {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
    set common $a
  }
  return $common
}

proc crpr_credit {pin clock} {
  set credit ""
  foreach transition {rise fall} {
    set late [clock_arrival $pin $clock $transition max]
    set early [clock_arrival $pin $clock $transition min]
    if {$late eq "" || $early eq ""} continue
    set value [expr {$late - $early}]
    if {$credit eq "" || $value < $credit} {
      set credit $value
    }
  }
  return [expr {$credit eq "" ? 0.0 : $credit}]
}

proc sram_instances {} {
  set found {}
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == [setting SRAM]" *] {
    dict set found [get_full_name $inst] $inst
  }
  return $found
}

proc instance_pin {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin port_name] eq $port} {
      return $pin
    }
  }
  return ""
}

proc is_macro_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set found $name 1
    }
  }
  return $found
}

# Measurement session
proc measure_session {corner mode sdc spef} {
  set kit [setting KIT]
  set clocks [setting CLOCKS]
  set sram [setting SRAM]
  set sram_clock_pins [setting SRAM_CLOCK_PINS]
  set sram_read_clock [setting SRAM_READ_CLOCK]
  set sram_read_data [setting SRAM_READ_DATA]
  set insertion_limit [setting INSERTION_LIMIT]
  set skew_limit [setting SKEW_LIMIT]
  set hold_uncertainty [setting HOLD_UNCERTAINTY]
  set out [file normalize [setting OUT]]

  set_thread_count [setting THREADS]
  read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_lib [setting SRAM_LIB]
  if {$sram_lib eq ""} {
    set sram_lib $kit/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  }
  read_liberty $sram_lib
  read_layout

  set method [setting PARASITICS]
  if {$method eq "estimate"} {
    set rc [setting RC_TCL]
    source [expr {$rc eq "" ? "[setting PLATFORM]/setRC.tcl" : $rc}]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    if {![file exists $spef]} {
      error "no SPEF at $spef"
    }
    read_parasitics $spef
    set parasitics "SPEF $spef"
  }

  # constraints
  record_slew_limits
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  say "clock tree at $corner in $mode"
  say "  layout [setting ODB][setting DEF]"
  say "  parasitics $parasitics"
  say "  constraints $sdc"
  set unannotated [expr {$method eq "estimate" ? {} : [unannotated_drivers]}]
  set sram_names [sram_instances]

  # insertion and skew
  set networks {}
  set detail [open $out/$corner.$mode.sinks.tsv w]
  puts $detail "clock\tpin\tkind\tearly_ns\tlate_ns"
  say ""
  say "insertion delay from the clock port (ns)"
  say [format "  %-12s %6s %6s %6s %6s %8s %8s %7s %9s %7s" clock sinks regs macro other "max late" "min late" skew "min early" spread]
  foreach name $clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
      check insertion $name max=none $insertion_limit 0 "no such clock in the SDC"
      check skew $name skew=none $skew_limit 0 "no such clock in the SDC"
      check slew $name max=none none 0 "no such clock in the SDC"
      continue
    }
    lassign [clock_network $clock] pins sinks drivers
    dict set networks $name [list $clock $pins $drivers]
    set registers {}
    foreach pin [all_registers -clock $name -clock_pins] {
      dict set registers [get_full_name $pin] 1
    }
    set counts {register 0 macro 0 passive 0 other 0}
    set others {}
    set late_max ""
    set late_min ""
    set early_min ""
    set unmeasured {}
    set reached {}
    foreach pin $sinks {
      set label [get_full_name $pin]
      dict set reached $label 1
      if {[$pin is_top_level_port]} {
        set kind other
      } elseif {[is_macro_pin $pin]} {
        set kind macro
      } elseif {[dict exists $registers $label]} {
        set kind register
      } elseif {![llength [out_edges $pin]]} {
        set kind passive
      } else {
        set kind other
      }
      dict incr counts $kind
      if {$kind in {passive other}} {
        puts $detail "$name\t$label\t$kind\t\t"
        if {$kind eq "other"} { lappend others $label }
        continue
      }
      set transition [active_transition $pin]
      set late [clock_arrival $pin $clock $transition max]
      set early [clock_arrival $pin $clock $transition min]
      if {$late eq "" || $early eq ""} {
        lappend unmeasured $label
        continue
      }
      puts $detail "$name\t$label\t$kind\t[ns $early]\t[ns $late]"
      if {$late_max eq "" || $late > [lindex $late_max 0]} { set late_max [list $late $label] }
      if {$late_min eq "" || $late < [lindex $late_min 0]} { set late_min [list $late $label] }
      if {$early_min eq "" || $early < [lindex $early_min 0]} { set early_min [list $early $label] }
    }

    # Every register clock pin of the clock and every SRAM clock pin must be among the sinks.
    set missing {}
    dict for {label _} $registers {
      if {![dict exists $reached $label]} { lappend missing $label }
    }
    if {$name eq [lindex $clocks 0]} {
      foreach inst [dict keys $sram_names] {
        foreach pin $sram_clock_pins {
          if {![dict exists $reached $inst/$pin]} { lappend missing $inst/$pin }
        }
      }
    }

    set problem ""
    if {[llength $missing]} {
      set problem "[llength $missing] sinks not reached, first [lindex $missing 0]"
    } elseif {[llength $unmeasured]} {
      set problem "[llength $unmeasured] sinks without a clock arrival, first [lindex $unmeasured 0]"
    } elseif {$late_max eq ""} {
      set problem "no sinks found"
    }
    if {$problem ne ""} {
      say [format "  %-12s %6d %6d %6d %6d   %s" $name [llength $sinks] [dict get $counts register] \
             [dict get $counts macro] [dict get $counts other] $problem]
      check insertion $name max=none $insertion_limit 0 $problem
      check skew $name skew=none $skew_limit 0 $problem
      continue
    }
    set skew [expr {[lindex $late_max 0] - [lindex $late_min 0]}]
    set spread [expr {[lindex $late_max 0] - [lindex $early_min 0]}]
    set measured [expr {[dict get $counts register] + [dict get $counts macro]}]
    say [format "  %-12s %6d %6d %6d %6d %8s %8s %7s %9s %7s" $name $measured [dict get $counts register] \
           [dict get $counts macro] [dict get $counts other] [ns [lindex $late_max 0]] \
           [ns [lindex $late_min 0]] [ns $skew] [ns [lindex $early_min 0]] [ns $spread]]
    say "    latest [lindex $late_max 1], earliest late [lindex $late_min 1], earliest early [lindex $early_min 1]"
    if {[llength $others]} {
      say "    not counted: [lrange $others 0 4]"
    }
    set max_late [ns [lindex $late_max 0]]
    check insertion $name max=$max_late $insertion_limit [expr {$max_late <= $insertion_limit}]
    set skew_ns [ns $skew]
    check skew $name skew=$skew_ns $skew_limit [expr {$skew_ns <= $skew_limit}] "early/late spread [ns $spread]"
  }
  close $detail

  # parasitics on the clock nets
  set bare {}
  dict for {name network} $networks {
    foreach driver [lindex $network 2] {
      set loaded [llength [lsearch -all [lmap edge [out_edges $driver] {$edge role}] wire]]
      if {$loaded && [dict exists $unannotated [get_full_name $driver]]} { lappend bare [get_full_name $driver] }
    }
  }
  if {[llength $bare]} {
    check parasitics clock_nets count=[llength $bare] 0 0 "clock nets without parasitics, first [lindex $bare 0]"
  }

  # clock slew
  say ""
  say "clock slew at every pin of the tree (ns)"
  say [format "  %-12s %6s %7s %7s %-8s %5s  %s" clock pins max limit source over "worst pin"]
  dict for {name network} $networks {
    lassign $network clock pins
    # The tighter of a clock's own limit and the design's binds, as in the timer's own slew checks.
    set limit ""
    set source none
    if {[setting SLEW_LIMIT] ne ""} {
      set limit [setting SLEW_LIMIT]
      set source override
    } else {
      set candidates {}
      if {[dict exists $::clock_tree::clock_slew_limits $name]} {
        lappend candidates [list [tcl::mathfunc::min {*}[dict get $::clock_tree::clock_slew_limits $name]] clock]
      }
      if {$::clock_tree::design_slew_limit ne ""} {
        lappend candidates [list $::clock_tree::design_slew_limit design]
      }
      if {[llength $candidates]} {
        lassign [lindex [lsort -real -index 0 $candidates] 0] value source
        set limit [ns $value]
      }
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
      set slew [sta::time_sta_ui [pin_slew $pin]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
      }
    }
    set worst [format %.3f $worst]
    set shown $limit
    if {$limit eq ""} {
      set shown -
    }
    say [format "  %-12s %6d %7s %7s %-8s %5d  %s" $name [llength $pins] $worst $shown $source [llength $over] $worst_pin]
    foreach line [lrange $over 0 9] {
      say "    over: $line"
    }
    if {![llength $pins]} {
      check slew $name max=none $shown 0 "no clock tree pins found"
    } elseif {$limit eq ""} {
      check slew $name max=$worst none 1 "no slew limit in the SDC"
    } else {
      check slew $name max=$worst $limit [expr {![llength $over]}] "[llength $pins] pins, limit from $source"
    }
  }

  # SRAM capture hold
  # The macro drives its read data unknown from the rising edge of the read clock, so the capture register must
  # have finished holding before that edge reaches the macro: no clock-to-output delay of the macro is counted.
  say ""
  say "SRAM capture hold against the rising edge of $sram_read_clock (ns)"
  say [format "  %-40s %5s %10s %12s %7s %6s %7s %7s %12s  %s" macro flops "clk1 early" "capture late" hold unc margin credit "with credit" "worst flop"]
  set clock [sta::find_clock [lindex $clocks 0]]
  if {$clock eq "NULL" || $clock eq ""} {
    check hazard $sram margin=none 0.0 0 "no clock [lindex $clocks 0] in the SDC"
    set sram_names {}
  } elseif {![dict size $sram_names]} {
    check hazard $sram margin=none 0.0 0 "no $sram instance found"
  }
  dict for {inst cell} $sram_names {
    set read_clock [instance_pin $cell $sram_read_clock]
    set clk1_early [expr {$read_clock eq "" ? "" : [clock_arrival $read_clock $clock rise min]}]
    set captures {}
    foreach pin [get_pins -of_objects $cell] {
      if {![string match "${sram_read_data}\\\[*" [$pin port_name]] && [$pin port_name] ne $sram_read_data} continue
      foreach data [capture_registers $pin] {
        dict set captures [get_full_name $data] $data
      }
    }
    set problem ""
    if {$clk1_early eq ""} {
      set problem "no clock arrival at $inst/$sram_read_clock"
    } elseif {![dict size $captures]} {
      set problem "no capture register found on $inst/$sram_read_data"
    }
    set worst ""
    if {$problem eq ""} {
      dict for {label data} $captures {
        set clock_pin [clock_pin_of $data]
        set late [clock_arrival $clock_pin $clock [active_transition $clock_pin] max]
        set hold [hold_time $data]
        if {$late eq "" || $hold eq ""} {
          set problem "no clock arrival or hold time at $label"
          break
        }
        set uncertainty [sta::time_ui_sta $hold_uncertainty]
        set margin [expr {$clk1_early - ($late + $hold + $uncertainty)}]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $label $late $hold $clock_pin]
        }
      }
    }
    if {$problem ne ""} {
      say [format "  %-40s %s" $inst $problem]
      check hazard $inst margin=none 0.0 0 $problem
      continue
    }
    lassign $worst margin label late hold clock_pin
    set common [common_pin $clock_pin $read_clock]
    set credit [expr {$common eq "" ? 0.0 : [crpr_credit $common $clock]}]
    set margin_credit [expr {$margin + $credit}]
    say [format "  %-40s %5d %10s %12s %7s %6s %7s %7s %12s  %s" $inst [dict size $captures] [ns $clk1_early] [ns $late] \
           [ns $hold] $hold_uncertainty [ns $margin] [ns $credit] [ns $margin_credit] $label]
    if {$common ne ""} {
      say "    common clock pin [get_full_name $common]"
    }
    if {[setting HAZARD_CRPR]} {
      set judged [ns $margin_credit]
      set note "[dict size $captures] flops, with the common-path credit"
    } else {
      set judged [ns $margin]
      set note "[dict size $captures] flops, [ns $margin_credit] with the common-path credit"
    }
    check hazard $inst margin=$judged 0.0 [expr {$judged >= 0.0}] $note
  }
}

# Session entry
# Each corner and mode is timed in an openroad session of its own, as sign-off does, and the top-level run
# starts those sessions and gathers their CHECK lines.
if {[info exists ::env(CLOCK_TREE_SESSION)]} {
  set ::clock_tree::session [lrange $::env(CLOCK_TREE_SESSION) 1 end]
  if {[lindex $::env(CLOCK_TREE_SESSION) 0] eq "extract"} {
    if {[catch {extract_session [lindex $::clock_tree::session 0] $::env(CLOCK_TREE_SESSION_SPEF)} message]} {
      puts "clock tree: $message"
      exit 1
    }
    exit 0
  }
  if {[catch {measure_session {*}$::clock_tree::session $::env(CLOCK_TREE_SESSION_SDC) \
                $::env(CLOCK_TREE_SESSION_SPEF)} message]} {
    puts $::errorInfo
    check session all error 0 0 "$message, see the session log"
  }
  set channel [open $::env(CLOCK_TREE_SESSION_REPORT) w]
  puts $channel [join $::clock_tree::report_lines \n]
  puts $channel ""
  puts $channel [join $::clock_tree::check_lines \n]
  close $channel
  puts [join $::clock_tree::check_lines \n]
  exit $::clock_tree::failed
}

# Top-level run
set out [file normalize [setting OUT]]
file mkdir $out
set modes [setting SDC]
set spefs [setting SPEF]
set method [setting PARASITICS]
if {$method eq ""} {
  set method [expr {$spefs eq "" ? "extract" : "spef"}]
}
set ::env(CLOCK_TREE_PARASITICS) $method
foreach key {ODB DEF LEFS} {
  if {[setting $key] ne ""} {
    set ::env(CLOCK_TREE_$key) [lmap path [setting $key] {file normalize $path}]
  }
}
set command [list [setting OPENROAD] -no_init -no_splash -threads [setting THREADS] -exit [file normalize [info script]]]
set checks {}

proc fail_line {what object corner mode note} {
  lappend ::checks "CHECK $what $object $corner $mode none limit=- FAIL ($note)"
}

if {![llength $modes]} {
  fail_line session all - - "no SDC given (CLOCK_TREE_SDC: MODE=FILE ...)"
}
if {[setting ODB] eq "" && [setting DEF] eq ""} {
  fail_line session all - - "no layout given (CLOCK_TREE_ODB or CLOCK_TREE_DEF)"
  set modes {}
}
foreach corner [setting CORNERS] {
  if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    fail_line session all $corner - "unknown corner"
    continue
  }

  # parasitics
  set spef ""
  if {$method eq "spef"} {
    foreach entry $spefs {
      lassign [split $entry =] key path
      if {$key eq $corner} {
        set spef [file normalize $path]
      }
    }
    if {$spef eq "" || ![file exists $spef]} {
      foreach entry $modes {
        fail_line parasitics all $corner [lindex [split $entry =] 0] "no SPEF for $corner: '$spef'"
      }
      continue
    }
  } elseif {$method eq "extract" && [llength $modes]} {
    set spef $out/$corner.spef
    file delete $spef
    set ::env(CLOCK_TREE_SESSION) [list extract $corner]
    set ::env(CLOCK_TREE_SESSION_SPEF) $spef
    puts "clock tree: extracting $corner"
    catch {exec {*}$command >& $out/$corner.extract.log}
    if {![file exists $spef]} {
      foreach entry $modes {
        fail_line parasitics all $corner [lindex [split $entry =] 0] "extraction failed, see $out/$corner.extract.log"
      }
      continue
    }
  }

  # one session per mode
  foreach entry $modes {
    lassign [split $entry =] mode sdc
    set sdc [file normalize $sdc]
    set report $out/$corner.$mode.txt
    set log $out/$corner.$mode.log
    file delete $report
    if {![file exists $sdc]} {
      fail_line session all $corner $mode "no SDC at $sdc"
      continue
    }
    set ::env(CLOCK_TREE_SESSION) [list measure $corner $mode]
    set ::env(CLOCK_TREE_SESSION_SDC) $sdc
    set ::env(CLOCK_TREE_SESSION_SPEF) $spef
    set ::env(CLOCK_TREE_SESSION_REPORT) $report
    puts "clock tree: timing $corner $mode"
    catch {exec {*}$command >& $log}
    if {![file exists $report]} {
      fail_line session all $corner $mode "the session stopped early, see $log"
      continue
    }
    set channel [open $report r]
    set found {}
    while {[gets $channel line] >= 0} {
      if {[string match "CHECK *" $line]} {
        lappend checks $line
        lappend found [lrange [split $line " "] 1 2]
      } else {
        puts $line
      }
    }
    close $channel

    # A check that did not report counts as failed.
    foreach name [setting CLOCKS] {
      foreach what {insertion skew slew} {
        if {[list $what $name] ni $found} {
          fail_line $what $name $corner $mode "not reported, see $log"
        }
      }
    }
    if {[lsearch -index 0 $found hazard] < 0} {
      fail_line hazard all $corner $mode "not reported, see $log"
    }
  }
}

# summary
set misses 0
foreach line $checks {
  puts $line
  if {[lindex [split $line " "] 7] ne "PASS"} {
    incr misses
  }
}
puts "clock tree: [llength $checks] checks, $misses failed"
exit [expr {$misses || ![llength $checks] ? 1 : 0}]
