# Timing of the frozen database at the kit's RC and at the kit update's RC, for every mode and corner

# Settings
# Every setting comes from a KIT_TIMING_* variable, so that the SDC, which is sourced at global level,
# cannot overwrite one.
namespace eval kit_timing {
  variable root [file dirname [file dirname [file normalize [info script]]]]
  variable script [file normalize [info script]]
  variable rc_kinds {old new}
  variable result_keys {setup_wns setup_tns hold_wns hold_tns insertion unannotated}
}

proc kit_timing::setting {name} {
  variable root
  set defaults [dict create \
    ODB $root/build/flow/finish/satun_wf.odb \
    KIT $root/build/flow/kit_update \
    OUT $root/build/flow/kit_update_timing \
    FLOW_BUILD [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}] \
    MODES "func=$root/constraints/satun_wf_func.sdc shift=$root/constraints/satun_wf_shift.sdc" \
    CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} \
    PARASITICS extract \
    RULES $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
    RC $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
    CLOCK clk \
    THREADS 2 \
    OPENROAD openroad]
  set key KIT_TIMING_$name
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  return [dict get $defaults $name]
}

# The kit's file for an RC kind, and the kit update's copy of it under the same name
proc kit_timing::source_file {kind rc} {
  set original [setting [expr {$kind eq "extract" ? "RULES" : "RC"}]]
  return [expr {$rc eq "old" ? $original : "[setting KIT]/[file tail $original]"}]
}

# Paths stay as given below the working folder, because build/ is a link and the report should name it.
proc kit_timing::absolute {path} {
  return [file join [pwd] $path]
}

proc kit_timing::shown {path} {
  variable root
  return [expr {[string first $root/ $path] == 0 ? [string range $path [string length $root/] end] : $path}]
}

proc kit_timing::spef_path {rc} {
  return [setting OUT]/spef/$rc.spef
}

proc kit_timing::write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Extraction session
# The rules hold no via resistance and neither does the technology LEF, so the cuts get the values that
# the sign-off command sets. The platform's rules have a single corner, so one extraction serves all three.
proc kit_timing::extract {rc} {
  set_thread_count [setting THREADS]
  read_db [setting ODB]
  set tech [ord::get_db_tech]
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
      $found setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [source_file extract $rc]

  set spef [spef_path $rc]
  file mkdir [file dirname $spef]
  write_spef $spef.tmp
  if {![file exists $spef.tmp]} {
    error "no SPEF written, so the database has no routed wires"
  }
  # The name map ahead of the first net runs past a megabyte on the full block, so the whole file is read.
  set channel [open $spef.tmp r]
  set nets 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $channel
  if {$nets == 0} {
    error "extraction found no routed net"
  }
  puts "kit update timing: $rc extraction, $nets nets"

  file rename -force $spef.tmp $spef
}

# Banned-cell session
proc kit_timing::count_banned {path} {
  read_db [setting ODB]
  set ::kit_update [setting KIT]
  uplevel #0 [list source [file join $::kit_timing::root eco banned_cells.tcl]]
  set lines {}
  dict for {name count} $::banned_count {
    lappend lines "$name $count"
  }
  lappend lines "total $::banned_total"
  write_text $path "[join $lines \n]\n"
}

# Timing session
# One corner, one mode and one RC per session, so that no latency or parasitic of another is mixed in.
# The SDC is read after the parasitics, because it places the port budgets at the mean clock arrival.
proc kit_timing::measure {mode sdc corner rc path} {
  set ::env(FLOW_THREADS) [setting THREADS]
  set ::env(FLOW_BLOCK) satun_wf
  set ::env(FLOW_BUILD) [setting FLOW_BUILD]
  uplevel #0 [list source [file join $::kit_timing::root flow lib setup.tcl]]
  set ::corners [list $corner]

  read_db [setting ODB]
  read_timing_views

  if {[setting PARASITICS] eq "placement"} {
    uplevel #0 [list source [source_file placement $rc]]
    estimate_parasitics -placement
  } else {
    read_spef [spef_path $rc]
  }

  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]

  set results [dict create]
  dict set results setup_wns [format %.3f [sta::worst_slack -max]]
  dict set results setup_tns [format %.3f [sta::total_negative_slack -max]]
  dict set results hold_wns [format %.3f [sta::worst_slack -min]]
  dict set results hold_tns [format %.3f [sta::total_negative_slack -min]]

  # Insertion is the latest rising-edge arrival at a register or macro clock pin of the clock.
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks [setting CLOCK]] -digits 3
  set latency [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $latency -> early late]} {
    error "no rising latency of [setting CLOCK] in report_clock_latency:\n$latency"
  }
  dict set results insertion $late

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count in report_parasitic_annotation:\n$annotation"
  }
  dict set results unannotated $unannotated

  set lines {}
  dict for {key value} $results {
    lappend lines "$key $value"
  }
  write_text $path "[join $lines \n]\n"
}

# Session entry
if {[info exists ::env(KIT_TIMING_SESSION)]} {
  set kit_timing::job $::env(KIT_TIMING_SESSION)
  if {[catch {
    switch [lindex $kit_timing::job 0] {
      extract { kit_timing::extract [lindex $kit_timing::job 1] }
      banned { kit_timing::count_banned [lindex $kit_timing::job 1] }
      measure { kit_timing::measure {*}[lrange $kit_timing::job 1 end] }
      default { error "unknown session [lindex $kit_timing::job 0]" }
    }
  } message]} {
    puts "kit update timing: $::errorInfo"
    exit 1
  }
  exit 0
}

# Top-level run
namespace eval kit_timing {
  variable failures {}
  variable session_log {}
}

proc kit_timing::fail {message} {
  variable failures
  lappend failures $message
  puts "kit update timing: FAIL $message"
}

# Runs one session and returns its result file, or fails and returns nothing.
proc kit_timing::run_session {name job result} {
  variable session_log
  set log [setting OUT]/logs/$name.log
  file mkdir [file dirname $log]
  file delete $result
  set ::env(KIT_TIMING_SESSION) $job
  set start [clock milliseconds]
  set status [catch {exec [setting OPENROAD] -no_init -no_splash -threads [setting THREADS] -exit $kit_timing::script \
                       >& $log} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000}]
  lappend session_log [format "  %-34s %6d s  %s" $name $seconds [expr {$status ? "failed" : "done"}]]
  if {$status || ![file exists $result]} {
    set cause ""
    set channel [open $log r]
    regexp -line {^kit update timing: (.*)$} [read $channel] -> cause
    close $channel
    fail "session $name stopped[expr {$cause eq "" ? "" : " ($cause)"}], see [shown $log]"
    return ""
  }
  return $result
}

proc kit_timing::read_pairs {path} {
  set channel [open $path r]
  set pairs [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set pairs {*}$line
  }
  close $channel
  return $pairs
}

proc kit_timing::delta {old new} {
  return [format %+.3f [expr {$new - $old}]]
}

set out [kit_timing::absolute [kit_timing::setting OUT]]
set ::env(KIT_TIMING_OUT) $out
foreach key {ODB KIT FLOW_BUILD RULES RC} {
  set ::env(KIT_TIMING_$key) [kit_timing::absolute [kit_timing::setting $key]]
}
file mkdir $out
file delete $out/report.txt
set method [kit_timing::setting PARASITICS]

# Inputs
set modes {}
foreach entry [kit_timing::setting MODES] {
  lassign [split $entry =] mode sdc
  lappend modes $mode [kit_timing::absolute $sdc]
}
set inputs [list [kit_timing::setting ODB] [kit_timing::setting KIT]/dont_use.txt \
              [kit_timing::setting FLOW_BUILD]/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib]
foreach {mode sdc} $modes {
  lappend inputs $sdc
}
if {$method eq "extract"} {
  lappend inputs [kit_timing::source_file extract old] [kit_timing::source_file extract new]
} elseif {$method eq "placement"} {
  lappend inputs [kit_timing::source_file placement old] [kit_timing::source_file placement new]
} else {
  kit_timing::fail "KIT_TIMING_PARASITICS is '$method', not extract or placement"
}
foreach path $inputs {
  if {![file readable $path]} {
    kit_timing::fail "cannot read $path"
  }
}
if {![dict size $modes]} {
  kit_timing::fail "no mode given (KIT_TIMING_MODES: MODE=SDC ...)"
}
set corners {}
foreach corner [kit_timing::setting CORNERS] {
  if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    kit_timing::fail "unknown corner $corner"
  } else {
    lappend corners $corner
  }
}

# Sessions
# Nothing runs once an input is missing, so that a bad input is reported at once.
set results [dict create]
set banned ""
if {![llength $kit_timing::failures]} {
  set banned [kit_timing::run_session banned [list banned $out/banned.txt] $out/banned.txt]

  set parasitics [dict create]
  foreach rc $kit_timing::rc_kinds {
    if {$method eq "placement"} {
      dict set parasitics $rc 1
    } elseif {[kit_timing::run_session extract_$rc [list extract $rc] [kit_timing::spef_path $rc]] ne ""} {
      dict set parasitics $rc 1
    }
  }

  foreach {mode sdc} $modes {
    foreach corner $corners {
      foreach rc $kit_timing::rc_kinds {
        if {![dict exists $parasitics $rc]} continue
        set name $mode.$corner.$rc
        set path [kit_timing::run_session $name [list measure $mode $sdc $corner $rc $out/results/$name.txt] \
                    $out/results/$name.txt]
        if {$path ne ""} {
          dict set results $mode $corner $rc [kit_timing::read_pairs $path]
        }
      }
    }
  }
}

# Report
set lines {}
lappend lines "Kit update timing of [kit_timing::shown [kit_timing::setting ODB]]"
lappend lines ""
if {$method eq "placement"} {
  lappend lines "Parasitics estimated from placement, not extracted:"
  lappend lines "  old: set_layer_rc from [kit_timing::shown [kit_timing::source_file placement old]]"
  lappend lines "  new: set_layer_rc from [kit_timing::shown [kit_timing::source_file placement new]]"
} else {
  lappend lines "Parasitics extracted by OpenRCX from the routed wires:"
  lappend lines "  old: [kit_timing::shown [kit_timing::source_file extract old]]"
  lappend lines "  new: [kit_timing::shown [kit_timing::source_file extract new]]"
  lappend lines "One extraction for each RC serves every corner."
}
lappend lines "Clocks propagated, one corner, mode and RC per session. Slack in ns, delta is new minus old."
lappend lines "Insertion is the latest rising arrival of [kit_timing::setting CLOCK] at a register or macro clock pin."
lappend lines "The SRAM has a typical view only, read at every corner with a 10% derate, so its paths are estimates."
lappend lines ""
set format "%-6s %-13s %8s %8s %7s  %9s %9s  %8s %8s %7s  %9s %9s  %6s %6s %7s"
lappend lines [format "%-6s %-13s %-25s  %-19s  %-25s  %-19s  %s" "" "" "setup WNS" "setup TNS" "hold WNS" \
                 "hold TNS" "[kit_timing::setting CLOCK] insertion"]
lappend lines [format $format mode corner old new delta old new old new delta old new old new delta]
set missing 0
foreach {mode sdc} $modes {
  foreach corner $corners {
    set row [list $mode $corner]
    if {[dict exists $results $mode $corner old] && [dict exists $results $mode $corner new]} {
      set old [dict get $results $mode $corner old]
      set new [dict get $results $mode $corner new]
      set complete 1
      foreach key $kit_timing::result_keys {
        if {![dict exists $old $key] || ![dict exists $new $key]} {
          set complete 0
        }
      }
    } else {
      set complete 0
    }
    if {!$complete} {
      incr missing
      lappend lines [format "%-6s %-13s %s" $mode $corner "no result, see [kit_timing::shown [kit_timing::setting OUT]]/logs"]
      continue
    }
    foreach key {setup_wns setup_tns hold_wns hold_tns insertion} {
      lappend row [dict get $old $key] [dict get $new $key]
      if {$key in {setup_wns hold_wns insertion}} {
        lappend row [kit_timing::delta [dict get $old $key] [dict get $new $key]]
      }
    }
    lappend lines [format $format {*}$row]
  }
}
if {$missing} {
  kit_timing::fail "$missing of [expr {[dict size $modes] * [llength $corners]}] rows have no result"
}

lappend lines ""
lappend lines "Drivers without parasitics (old/new), unconnected outputs such as the SRAM dout0 pins included"
foreach {mode sdc} $modes {
  foreach corner $corners {
    set counts {}
    foreach rc $kit_timing::rc_kinds {
      lappend counts [expr {[dict exists $results $mode $corner $rc unannotated] ?
                            [dict get $results $mode $corner $rc unannotated] : "-"}]
    }
    lappend lines [format "  %-6s %-13s %s" $mode $corner [join $counts /]]
  }
}

lappend lines ""
lappend lines "Banned cells in the database, from [kit_timing::shown [kit_timing::setting KIT]]/dont_use.txt"
if {$banned eq ""} {
  lappend lines "  no count"
  if {![llength $kit_timing::failures]} {
    kit_timing::fail "no banned-cell count"
  }
} else {
  dict for {name count} [kit_timing::read_pairs $banned] {
    lappend lines [format "  %-36s %6d" $name $count]
  }
}

lappend lines ""
lappend lines "Sessions"
lappend lines {*}$kit_timing::session_log
lappend lines ""
if {[llength $kit_timing::failures]} {
  foreach message $kit_timing::failures {
    lappend lines "FAIL $message"
  }
  lappend lines "kit update timing: FAILED"
} else {
  lappend lines "kit update timing: complete"
}
kit_timing::write_text $out/report.txt "[join $lines \n]\n"
puts [join $lines \n]
exit [expr {[llength $kit_timing::failures] ? 1 : 0}]
