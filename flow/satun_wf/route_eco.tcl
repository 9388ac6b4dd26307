# ECO round on the routed database: repair on extracted parasitics, changed nets routed again
#
# Each step runs in an OpenROAD session of its own, started from here, because the global router, the
# extractor and the resizer each leave state that breaks a later step on the same database (see
# eco_route, eco_extract_here and eco_repair). The procs are also the round of the kit-update ECO
# (eco/eco.tcl), which sources this file with ::eco_library set and stops before the stage below.

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl
source flow/satun_wf/capture.tcl
source flow/satun_wf/eco_room.tcl
set eco_round_script [file normalize [info script]]

# Work database
# The stage's sessions save under work/, and the database takes the stage's name only once the stage
# has passed, so that a stage stopped between sessions leaves nothing that make would take as done
# (f15's round was stopped after its first pass, and make then ran the finish stage on that database).
if {[info procs flow_stage_path] eq ""} {
  rename stage_path flow_stage_path
  proc stage_path {stage} {
    if {$stage eq "route_eco"} {
      return $::build/route_eco/work/$::block.odb
    }
    return [flow_stage_path $stage]
  }
}

# Parasitics at the sign-off command's rules: max RC at the slow corner, min RC at the fast one
set eco_rules [dict create \
  ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc eco_summary {stage line} {
  set summary [open [report_file $stage summary.txt] a]
  puts $summary $line
  close $summary
  puts "$stage: $line"
}

proc eco_report_corners {stage label} {
  foreach corner $::corners {
    eco_summary $stage [format "%-10s %-13s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
      $label $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  eco_summary $stage [format "%-10s slew misses %d, capacitance misses %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Routing settings of every session that routes
# The global router of the round counts every wire left in place as a blockage, so the flow's layer
# adjustments, which reserve room for wires not yet routed, would count that room twice. With them
# (run e4), the changed nets overflowed 142 GCells, came back with detours of up to 70 fF, and setup
# at ss went from +0.047 to -0.587 ns.
proc eco_route_settings {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
  }
}

# One step in a session of its own: this file's procs, then the given commands, logged as STAGE/NAME.log
proc eco_session {stage name commands} {
  set folder $::build/$stage
  file mkdir $folder
  set channel [open $folder/$name.tcl w]
  puts $channel "set ::eco_library 1"
  foreach setting {eco_slew_margin eco_cap_margin} {
    if {[info exists ::$setting]} {
      puts $channel [list set ::$setting [set ::$setting]]
    }
  }
  puts $channel [list set ::eco_session_name $name]
  puts $channel [list source $::eco_round_script]
  puts $channel $commands
  close $channel
  # A detailed route that stops with DRT-1231 names a pin of an unchanged net that a changed
  # neighbour left without an access point (run f10). That net is routed again as well, and the
  # session runs again from its start, up to three times.
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    set ::env(ECO_ATTEMPT) $attempt
    set status [catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $folder/$name.tcl \
      >& $folder/$name.log}]
    puts "$stage: session $name, [expr {([clock seconds] - $start) / 60}] min"
    if {!$status} {
      return
    }
    set channel [open $folder/$name.log r]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt > 3} {
      puts [exec tail -20 $folder/$name.log]
      error "$stage: session $name failed, see $folder/$name.log"
    }
    set channel [open $folder/access_pins.txt a]
    foreach {- pin} $pins {
      puts $channel $pin
      eco_summary $stage "DRT-1231 at $pin: its net is routed again, session $name runs again"
    }
    close $channel
    file rename -force $folder/$name.log $folder/$name.$attempt.log
  }
}

# Nets of the pins that a detailed route found without an access point, from the runs before
proc eco_access_nets {stage} {
  set path $::build/$stage/access_pins.txt
  set nets {}
  if {![file exists $path]} {
    return $nets
  }
  set channel [open $path r]
  foreach pin [split [read $channel] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  close $channel
  return $nets
}

# Half-perimeter of a net's pins in um
proc eco_net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Detoured nets: routed length over three times the half-perimeter (and 5% more a pin) plus 100 um, from the global route (KIND
# global) or the wires in the database (KIND detailed). A detour is what the extraction sees and the
# repair's placement estimates do not (frozen design e5: cfg_basis[30], 55 um between its pins,
# routed 590 um long, 133 fF against 10.5 fF estimated, 1.83 ns of slew at ss; 954 pins over the
# slew limit on sign-off's parasitics against 42 on estimates).
# A clock net is detoured at 1.5 times its half-perimeter (and 5% more a pin) plus 100 um. Its stages were
# placed for the straight way, on met3 and met4 only, so a detour is slew and insertion at once: f13's
# global route sent the second trunk stage's net (844 um between its pins) 2,612 um long and four capture
# feeds 1,615 to 3,248 um (631 to 1,382 um between pins), 0.87 ns of slew at tt at the pipe gate; f12's
# one leaf over sign-off's 150 ps at tt had 503 um routed over 20 registers 148 um apart. The rule takes
# those six nets and no other clock net of either design (half-perimeters taken from cell origins).
proc eco_detoured {stage nets kind} {
  set chip [ord::get_db_block]
  set file $::build/$stage/wire_length_$kind.txt
  file delete $file
  grt::create_wl_report_file $file 0
  foreach name $nets {
    set net [$chip findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      grt::report_net_wire_length $net [expr {$kind eq "global"}] [expr {$kind eq "detailed"}] 0 $file
    }
  }
  set detoured {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(?:grt|drt): (\S+) ([0-9.eE+-]+) } $line -> name length]} {
      continue
    }
    set net [$chip findNet $name]
    if {$net eq "NULL"} {
      error "$stage: wire-length report names $name, which is not a net"
    }
    # A tree over many pins is longer than their half-perimeter by itself, and a net across an SRAM
    # goes round it: at three times the half-perimeter plus 100 um, a net whose pins lie a macro's
    # width apart still has room for the way round.
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set factor [expr {[$net getSigType] eq "CLOCK" ? 1.5 : 3.0}]
    if {$length > ($factor + 0.05 * $pins) * [eco_net_hpwl $net] + 100.0} {
      lappend detoured $name
    }
  }
  close $channel
  return $detoured
}

# Extraction for one corner into SPEF
# Extraction rewrites the wires of every net (the router's patches go, and some segments come out
# diagonal), and a detailed route afterwards stops with DRT-1010, so it runs only once the database
# is saved, or in a session of its own. The cuts get the via resistance that the sign-off command
# gives them, which neither the rules nor the technology LEF hold.
proc eco_extract_here {rules spef} {
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::eco_extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_extraction_corner 1
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# Parasitics of a saved database, one session for each corner, written as STAGE/LABEL_CORNER.spef
proc eco_extract_saved {stage label rules odb} {
  foreach corner $::corners {
    set spef $::build/$stage/${label}_$corner.spef
    file delete $spef
    eco_session $stage extract_${label}_$corner \
      [list read_db $odb]\n[list eco_extract_here [dict get $rules $corner] $spef]
    if {![file exists $spef]} {
      error "$stage: no SPEF written at $corner"
    }
  }
}

proc eco_read_parasitics {stage label} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/$stage/${label}_$corner.spef
  }
}

proc eco_report_paths {stage} {
  foreach corner $::corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew capacitance input_pin fanout} -digits 3 > [report_file $stage setup_$corner.txt]
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew capacitance input_pin fanout} -digits 3 > [report_file $stage hold_$corner.txt]
  }
}

# Start of the round: master, origin and orientation of every instance, and the pins of every net
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_place_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc eco_snapshot {} {
  set ::eco_start_insts [dict create]
  set ::eco_start_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_start_insts [$inst getName] [eco_place_key $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_start_pins [$net getName] [eco_net_pins $net]
    }
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_start_insts $name] && [dict get $::eco_start_insts $name] eq [eco_place_key $inst]}]
}

# Legalization that moves only new and changed cells: every unchanged placed cell is LOCKED around
# the command and PLACED again after it.
# The room for the kit update is kept while the command places cells, and released after it, so that
# the placement checks judge the rows alone. The antenna rounds' check failed on the room's padding
# (trial e14u: DPL-0011 at 11 places after 426 diodes). Legalizing the diodes again, with every other
# cell locked, left a pin without an access point instead (f14's first ECO round: DRT-1231 at
# u_ct_addr._4780_/A in four attempts), so a diode stays where repair_antennas put it.
proc eco_legalize {args} {
  reserve_eco_room
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  catch {uplevel 1 $args} message options
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach master {sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux4_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xnor2_1} {
    set_placement_padding -masters $master -right 0
  }
  return -options $options $message
}

# Resized cells that legalization pushed far get their old master and place back
# With every unchanged neighbour locked, legalization finds room for an upsized cell only where a row
# has it. In f21's round, u_ct_addr flops upsized in the crowded west read gap went up to 194.5 um
# (next_acc[3]) and 89.7 um (rd_first, to the far end of its clock leaf), and sign-off's clock pin
# slew at tt failed at 181.4 ps at that leaf (run s21). A cell that fits where it stood is locked
# there at the next legalization, which then moves the new and changed cells around it. Names in
# skip (the kit ECO's swaps) keep their new master.
set ::eco_resize_reach_um 20
proc eco_resize_reach {skip} {
  set chip [ord::get_db_block]
  set far {}
  foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_start_insts $name] || [dict exists $skip $name]} {
      continue
    }
    lassign [dict get $::eco_start_insts $name] master x y orient
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    lassign [$inst getOrigin] nx ny
    lappend far [list $inst [expr {double(abs($nx - $x) + abs($ny - $y)) / [$chip getDbUnitsPerMicron]}]]
  }
  return [lsort -real -decreasing -index 1 $far]
}

proc eco_restore_far {stage {skip {}}} {
  set restored 0
  for {set round 1} {$round <= 5} {incr round} {
    set far {}
    foreach item [eco_resize_reach $skip] {
      if {[lindex $item 1] > $::eco_resize_reach_um} {
        lappend far $item
      }
    }
    if {[llength $far] == 0} {
      break
    }
    lassign [lindex $far 0] inst distance
    eco_summary $stage [format "legalization %d: %d resized cells over %.0f um from their place, farthest %.1f um (%s)" \
      $round [llength $far] $::eco_resize_reach_um $distance [$inst getName]]
    foreach item $far {
      set inst [lindex $item 0]
      lassign [dict get $::eco_start_insts [$inst getName]] master x y orient
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "eco: $master does not fit [$inst getName]"
      }
      $inst setOrient $orient
      $inst setOrigin $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
    eco_legalize detailed_placement -max_displacement {700 300}
  }
  set reach [eco_resize_reach $skip]
  set farthest [expr {[llength $reach] > 0 ? [lindex $reach 0 1] : 0.0}]
  eco_summary $stage [format "resized cells given back their master and place: %d; farthest resized cell now %.1f um" \
    $restored $farthest]
  if {$farthest > $::eco_resize_reach_um} {
    eco_summary $stage "resized cells over $::eco_resize_reach_um um from their place remain after 5 legalizations"
  }
}

# Repair on the extracted parasitics
# Changed nets get placement estimates until they are routed again. On a routed design repair_timing
# hands them to the incremental global router instead, which stops with signal 11 unless that router
# was started first, and then works on a grid that still holds every old wire (see eco_route).
# The slew and load margins cover the difference between placement estimates and extraction on the
# nets that repair changes (run s9: extracted slews ran about 10% over the tree stage's estimates).
# Every other net is timed on its extracted parasitics, so 10% suffices; with 20% (run e4) repair
# resized 5,600 cells, and 16,899 nets were routed again.
# The kit-update ECO sets its own before it sources this file, and every session inherits them.
foreach {name value} {eco_slew_margin 10 eco_cap_margin 10} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
proc eco_repair {setup_margin hold_margin} {
  est::set_parasitics_src placement
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  # The dout1 nets are kept from repair only while it runs: the mark is stored in the database, and
  # the antenna rounds must still be able to put diodes on them.
  set protected [protect_read_data]
  catch {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    repair_timing -setup -setup_margin $setup_margin -max_passes 40
    repair_timing -hold -hold_margin $hold_margin
  } message options
  unset_dont_touch $protected
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $message
}

# Drivers of the nets over the slew limit on the extracted parasitics
# The repair times every net on placement estimates, which miss what the routed wire adds: routing
# longer than a Steiner tree and the coupling to its neighbours. f11's first ECO pass began with
# 1,740 pins over the limit at ss on extracted parasitics and its second with 855, most just over,
# while repair at 10% to spare found far fewer on estimates (e5: 710 against 1,167). Before the
# repair, while the extraction is loaded, the driver of every net with a pin over the limit gets
# the next size of its own family with at least twice its drive, where the library has one that is
# allowed. Delay cells, clock nets, nets kept from repair and SRAM outputs are left alone.
proc eco_allowed_master {name} {
  set patterns $::dont_use_cells
  if {[info exists ::env(ECO_KIT)]} {
    set channel [open $::env(ECO_KIT)/dont_use.txt r]
    lappend patterns {*}[split [string trim [read $channel]]]
    close $channel
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

proc eco_upsize_slew_drivers {stage} {
  set chip [ord::get_db_block]
  set report $::build/$stage/slew_violators.txt
  report_check_types -max_slew -violators > $report
  set channel [open $report r]
  set drivers [dict create]
  set pins 0
  set ports 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    incr pins
    set slash [string last / $pin]
    # A port: an output port's driver is upsized like any other, an input port's net is left to
    # repair_design
    if {$slash < 0} {
      set bterm [$chip findBTerm $pin]
      if {$bterm eq "NULL"} {
        set bterm [$chip findBTerm [string map {[ \\[ ] \\]} $pin]]
      }
      if {$bterm eq "NULL"} {
        error "$stage: slew report names $pin, which is neither a pin of an instance nor a port"
      }
      incr ports
      set net [$bterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        set cell [$driver getInst]
        if {![[$cell getMaster] isBlock] && ![$cell isDoNotTouch]} {
          dict set drivers [$cell getName] $cell
        }
      }
      continue
    }
    # The timer prints bus brackets bare, the database holds them escaped
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$chip findInst $name]
    if {$inst eq "NULL"} {
      set inst [$chip findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "$stage: slew report names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell isDoNotTouch]} {
      continue
    }
    dict set drivers [$cell getName] $cell
  }
  close $channel
  set upsized 0
  dict for {name cell} $drivers {
    set master [[$cell getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size] || [regexp {dly|diode|conb} $family]} {
      continue
    }
    foreach bigger {2 3 4 6 8 12 16} {
      if {$bigger >= 2 * $size && [eco_allowed_master ${family}_$bigger]} {
        $cell swapMaster [[ord::get_db] findMaster ${family}_$bigger]
        incr upsized
        break
      }
    }
  }
  eco_summary $stage "slew on extracted parasitics: $pins pins over the limit ($ports ports), [dict size $drivers] drivers, $upsized upsized"
  return $upsized
}

# Antenna breaks at SRAM inputs
# The SRAM's input pins carry 0.06 um2 of gate area, so a long met3 or met4 run into one breaks the
# ratio after three rounds of diodes (run s9: six SRAM inputs, worst 11,629 against 9,051 on met4). A
# buffer at the pin leaves a short net to the SRAM, and the long run then ends on the buffer's 0.2475
# um2 gate.
proc eco_sram_antenna_buffers {stage report} {
  # check_antennas writes no report when no net breaks the rule
  if {![file exists $report]} {
    eco_summary $stage "antenna buffers at SRAM inputs: 0 (no antenna report)"
    return 0
  }
  set channel [open $report r]
  set net ""
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] && $master eq $::sram_master} {
      lappend pins $pin
    }
  }
  close $channel
  set count 0
  foreach pin [lsort -unique $pins] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$stage: antenna pin $pin not found"
    }
    lassign [capture_pin_centre $iterm] x y
    incr count
    # Names stay unique over every pass and round
    set index 1
    while {[[ord::get_db_block] findInst eco_antenna_buf_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name eco_antenna_buf_$index -net_name eco_antenna_net_$index
  }
  eco_summary $stage "antenna buffers at SRAM inputs: $count"
  return $count
}

# Changes since the snapshot: counts by kind, and the nets to route again (pins added, removed or
# moved, or on a cell of another master)
proc eco_changes {} {
  set chip [ord::get_db_block]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set nets [dict create]
  set present [dict create]
  foreach inst [$chip getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[eco_unchanged $inst]} {
      continue
    }
    if {![dict exists $::eco_start_insts $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $::eco_start_insts $name] 0] ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } else {
      dict incr counts moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name -} $::eco_start_insts {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  foreach net [$chip getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_start_pins $name] || [dict get $::eco_start_pins $name] ne [eco_net_pins $net]} {
      dict set nets $name 1
    }
  }
  return [list $counts [dict keys $nets]]
}

proc eco_count_markers {stage} {
  set types [dict create]
  set channel [open [report_file $stage drc.rpt] r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      dict incr types $type
    }
  }
  close $channel
  return $types
}

# Route the given nets again
# The wires of these nets are destroyed, and the detailed route routes exactly these nets among the
# wires left, on guides from a global route of every signal net with the flow's layer adjustments.
# A global route of these nets alone, on the grid that the wires left, counts every wire as a full
# blockage while the nets' own old wires, which held their room, are gone: the kit ECO k16 on f16
# met 702 GCells without a free horizontal track in the address generator and the west read gap, and
# its changed nets came back up to 2,487 um long for 176 um between their pins (u_ct_addr._2241_,
# 0.6 pF, -17.4 ns of setup at ss); f18's first ECO pass met 89 and sent 36 nets round, and left 383
# slew misses for 309. On f18 with the kit update's swaps alone, that grid gave 108 congested GCells
# and 15 detoured nets, and the global route of every signal net gave 31 and none (trial exp). That
# route needs every other wire gone, so it runs in an OpenROAD process of its own on a copy of the
# database. The clock nets keep their wires there, as in the route_global stage.
proc eco_route {stage nets end_iteration} {
  if {[llength $nets] == 0} {
    error "$stage: no net to route again"
  }
  set nets [lsort -unique [concat $nets [eco_access_nets $stage]]]
  set folder $::build/$stage/guides
  file mkdir $folder
  file delete $folder/guides_all.txt $folder/guides.txt $folder/guides_kept.txt
  write_db $folder/placed.odb
  set channel [open $folder/nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  set channel [open $folder/global.tcl w]
  puts $channel "set ::eco_library 1"
  puts $channel [list source $::eco_round_script]
  puts $channel [list eco_full_guides $stage $folder]
  close $channel
  if {[catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $folder/global.tcl \
    >& $folder/global.log}]} {
    puts [exec tail -20 $folder/global.log]
    error "$stage: global route of every net failed, see $folder/global.log"
  }
  file delete $folder/placed.odb
  if {![file exists $folder/guides_all.txt]} {
    error "$stage: the global route of every net wrote no guides"
  }

  set chip [ord::get_db_block]
  set keep [dict create]
  set destroyed 0
  foreach name $nets {
    set net [$chip findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict set keep $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # read_guides replaces the guides of every net, so its file holds the other nets' guides as the
  # database keeps them and the new guides of these nets
  write_guides $folder/guides_kept.txt
  set guides [dict create]
  foreach {file taken} [list $folder/guides_kept.txt 0 $folder/guides_all.txt 1] {
    set channel [open $file r]
    set name ""
    while {[gets $channel line] >= 0} {
      if {$name eq ""} {
        set name $line
        set take [expr {[dict exists $keep $name] == $taken}]
        if {$take} {
          dict set guides $name ""
        }
        continue
      }
      if {$line eq ")"} {
        if {$take} {
          dict append guides $name ")\n"
        }
        set name ""
      } elseif {$take} {
        dict append guides $name "$line\n"
      }
    }
    close $channel
  }
  set guided 0
  dict for {name -} $keep {
    incr guided [dict exists $guides $name]
  }
  set channel [open $folder/guides.txt w]
  dict for {name text} $guides {
    puts -nonewline $channel "$name\n$text"
  }
  close $channel
  eco_summary $stage "[dict size $keep] nets to route again, $destroyed wires destroyed, $guided with new guides"
  read_guides $folder/guides.txt

  detailed_route -output_drc [report_file $stage drc.rpt] -droute_end_iter $end_iteration
  eco_summary $stage "detailed route: [drt::detailed_route_num_drvs] router markers,\
    [check_antennas -report_file [report_file $stage antennas.txt]] antenna nets"
  check_placement
}

# Guides for eco_route, in a process of its own: every signal net's wire is destroyed but the clock
# nets' (unless routed again), every such net routed globally, and the guides written
proc eco_full_guides {stage folder} {
  read_db $folder/placed.odb
  eco_route_settings
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.3
  set channel [open $folder/nets.txt r]
  set changed [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
  }
  close $channel
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
    incr routed
  }
  set congestion [report_file $stage congestion.rpt]
  file delete $congestion
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set channel [open $congestion r]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr overflow
      }
    }
    close $channel
  }
  set detoured [eco_detoured $stage [dict keys $changed] global]
  eco_summary $stage "global route of every net: $routed nets, $overflow congested GCells,\
    [llength $detoured] of the [dict size $changed] nets to route again detoured"
  write_guides $folder/guides_all.txt
}

# Antenna round on a saved stage: diodes placed with every other cell locked, then the detailed route
proc eco_antenna_round {stage round end_iteration} {
  read_db [stage_path $stage]
  eco_route_settings
  eco_snapshot
  eco_legalize repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 20
  # A net whose pin a detailed route found without an access point (DRT-1231, from an earlier attempt
  # of the session) loses its wire, and the router routes it on its guides. In f14's first antenna
  # round the router stopped at u_ct_addr._4780_/A, on a net that got a diode, in every attempt that
  # kept the net's wire; with the wire destroyed it went on (trial acc on f14's pass-1 database).
  foreach name [lsort -unique [eco_access_nets $stage]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      eco_summary $stage "antenna round $round: wire of $name destroyed, a pin on it had no access point"
    }
  }
  detailed_route -output_drc [report_file $stage drc.rpt] -droute_end_iter $end_iteration
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [report_file $stage antennas.txt]]
  lassign [eco_changes] counts -
  eco_summary $stage "antenna round $round: [dict get $counts added] diodes, $markers router markers,\
    $antenna_nets antenna nets"
  check_placement
  save_stage $stage
}

# Buffer round on a saved stage: a buffer at each SRAM input that the antenna report lists, placed with
# every other cell locked, and the changed nets routed again
proc eco_buffer_round {stage round end_iteration} {
  load_stage $stage
  eco_route_settings
  eco_snapshot
  if {[eco_sram_antenna_buffers $stage [report_file $stage antennas.txt]] == 0} {
    return
  }
  eco_legalize detailed_placement -max_displacement {700 300}
  check_placement
  lassign [eco_changes] counts nets
  eco_route $stage $nets $end_iteration
  save_stage $stage
}

proc eco_antenna_report {stage} {
  set channel [open [report_file $stage antennas.txt] r]
  set text [read $channel]
  close $channel
  return [list [regexp -all -line {^Net:} $text] \
    [regexp -all -line "^\\s+Pin:.*\\($::sram_master\\)" $text]]
}

# Antenna rounds while nets break the rule, each step in a session of its own. The rerouted nets can
# bring new breaks at SRAM inputs (run e4: four din0 pins of bank 4 after two rounds), which diodes
# do not mend, so those get their buffer first.
proc eco_antenna_rounds {stage rounds end_iteration} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [eco_antenna_report $stage] left sram_pins
    if {$left == 0} {
      break
    }
    if {$sram_pins > 0} {
      eco_session $stage buffers_$round [list eco_buffer_round $stage $round $end_iteration]
      lassign [eco_antenna_report $stage] left sram_pins
      if {$left == 0} {
        break
      }
    }
    eco_session $stage antenna_$round [list eco_antenna_round $stage $round $end_iteration]
  }
}

# Markers by type, and the final count
proc eco_report_route {stage} {
  set total 0
  dict for {type count} [eco_count_markers $stage] {
    eco_summary $stage [format "marker %-30s %d" $type $count]
    incr total $count
  }
  eco_summary $stage "router markers $total"
  return $total
}

# Figures of a state: worst setup and hold slack over the corners, slew and load misses, and the
# router markers of the detailed route that made it, written to STAGE/figures_LABEL.txt
proc eco_figures {stage label} {
  set setup {}
  set hold {}
  foreach corner $::corners {
    lappend setup [sta::worst_slack -corner $corner -max]
    lappend hold [sta::worst_slack -corner $corner -min]
  }
  set channel [open $::build/$stage/figures_$label.txt w]
  puts $channel [list setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold] \
    misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  close $channel
}

proc eco_read_figures {stage label} {
  set channel [open $::build/$stage/figures_$label.txt r]
  set figures [string trim [read $channel]]
  close $channel
  foreach key {setup hold misses} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      error "$stage: figures_$label.txt has no $key"
    }
  }
  return $figures
}

# A step of the round is kept when its detailed route left no marker, setup and hold are each met or
# no worse than before it, and it left no more slew and load misses. On f15, the first pass took setup
# at ss from -0.573 to -8.608 ns and the slew misses from 284 to 403, the second pass and the detour
# step brought them to -4.096 ns and 237, and the round ended worse than the detailed route it started
# from (runs/f15_global_repair.rst).
# A step that meets a setup or hold check missed before it is kept even with a few more slew and load
# misses, since a missed slack fails sign-off outright: on f21 the first pass took the scan_mode
# recovery path at ss from -0.156 to +0.544 ns and the misses from 191 to 194, and was given back
# (runs/f21_register_file_spot.rst).
proc eco_missed_checks {figures} {
  set count 0
  foreach check {setup hold} {
    if {[dict get $figures $check] < 0} {
      incr count
    }
  }
  return $count
}

proc eco_kept {before after markers} {
  if {$markers > 0} {
    return 0
  }
  foreach check {setup hold} {
    set old [dict get $before $check]
    set new [dict get $after $check]
    if {$new < 0 && $new < $old} {
      return 0
    }
  }
  if {[eco_missed_checks $after] < [eco_missed_checks $before]} {
    return 1
  }
  return [expr {[dict get $after misses] <= [dict get $before misses]}]
}

# Extraction and figures of a saved database
proc eco_measure {stage label odb} {
  eco_extract_saved $stage $label $::eco_rules $odb
  eco_session $stage measure_$label [string map [list @ODB@ $odb @LABEL@ $label @STAGE@ $stage] {
    read_db @ODB@
    read_timing_views
    read_constraints
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    eco_read_parasitics @STAGE@ @LABEL@
    eco_report_corners @STAGE@ @LABEL@
    eco_figures @STAGE@ @LABEL@
  }]
  return [eco_read_figures $stage $label]
}

proc eco_markers_total {stage} {
  set total 0
  dict for {type count} [eco_count_markers $stage] {
    incr total $count
  }
  return $total
}

if {[info exists ::eco_library]} {
  return
}

# Stage
set start_time [clock seconds]
file mkdir $build/route_eco
file delete [report_file route_eco summary.txt] $build/route_eco/access_pins.txt
file delete -force $build/route_eco/work [flow_stage_path route_eco]
# The detailed route runs to its own end, as in the route_detail stage, and the stage fails on any marker.
set end_iteration 64
set antenna_rounds 3

# Two passes and the detour step, each kept only if it does better (eco_kept)
# Each pass repairs on the extraction of the database before it, routes the changed nets again and
# runs the antenna rounds. The first does the bulk. Its antenna rounds add diodes after its repair, and
# its new wires differ from the estimates that repair saw (run e4: 1,824 slew misses after one pass, 769
# of them at diodes), so a second pass repairs what the first left, on a much smaller set of nets. A
# step that is not kept gives the database back as it was before the step, and the passes stop there.
file mkdir $build/route_eco/work
set kept_odb [flow_stage_path route_detail]
set kept_drc [report_file route_detail drc.rpt]
set kept_label state0
set kept [eco_measure route_eco state0 $kept_odb]
# A step that routes nothing leaves the markers of the state before it
file copy -force $kept_drc [report_file route_eco drc.rpt]
set source route_detail

proc eco_keep_step {step label} {
  upvar kept kept kept_odb kept_odb kept_drc kept_drc kept_label kept_label
  set figures [eco_measure route_eco $label [stage_path route_eco]]
  set markers [eco_markers_total route_eco]
  if {[eco_kept $kept $figures $markers]} {
    eco_summary route_eco [format "%s kept: setup %.3f ns, hold %.3f ns, %d slew and load misses, %d markers" \
      $step [dict get $figures setup] [dict get $figures hold] [dict get $figures misses] $markers]
    set kept $figures
    set kept_label $label
    set kept_odb $::build/route_eco/work/kept.odb
    set kept_drc $::build/route_eco/work/kept_drc.rpt
    file copy -force [stage_path route_eco] $kept_odb
    file copy -force [report_file route_eco drc.rpt] $kept_drc
    return 1
  }
  eco_summary route_eco [format "%s not kept: setup %.3f ns, hold %.3f ns, %d slew and load misses, %d markers,\
    against %.3f, %.3f and %d before it; the database before it is taken back" $step [dict get $figures setup] \
    [dict get $figures hold] [dict get $figures misses] $markers [dict get $kept setup] [dict get $kept hold] \
    [dict get $kept misses]]
  file copy -force $kept_odb [stage_path route_eco]
  file copy -force $kept_drc [report_file route_eco drc.rpt]
  return 0
}

for {set pass 1} {$pass <= 2} {incr pass} {
  eco_summary route_eco "pass $pass"

  # Repair, legalization, and the changed nets routed again
  eco_session route_eco round$pass [string map [list @END@ $end_iteration @PASS@ $pass @SOURCE@ $source \
    @STATE@ $kept_label] {
    load_stage @SOURCE@
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    eco_route_settings
    eco_read_parasitics route_eco @STATE@
    eco_report_corners route_eco "before @PASS@"
    eco_summary route_eco "antenna nets before: [check_antennas -report_file [report_file route_eco antennas_before.txt]]"
    eco_snapshot
    # The tree stage put the capture registers at their pins. Buffers that a repair left on a
    # dout1 net are removed; no register moves, since its clock leaf was built where it stands.
    if {@PASS@ == 1} {
      eco_summary route_eco [capture_registers route_eco 0]
      eco_summary route_eco [format "capture registers: farthest %.1f um from its dout1 pin" [capture_distance route_eco]]
    }
    eco_sram_antenna_buffers route_eco [report_file route_eco antennas_before.txt]
    eco_upsize_slew_drivers route_eco

    # Repair again once the changed cells are legal, because the locked neighbours can push a cell
    # far from where the first pass sized it (up to 405 um in run a2).
    foreach step {1 2} {
      eco_repair 0.1 0.05
      eco_legalize detailed_placement -max_displacement {700 300}
    }
    eco_restore_far route_eco
    check_placement
    lassign [eco_changes] counts nets
    eco_summary route_eco "instances: [dict get $counts added] added, [dict get $counts removed] removed,\
      [dict get $counts resized] resized, [dict get $counts moved] moved"

    # The nets of the detailed route's markers are left to the detailed router. Routed again here
    # (run a2), the global router sent some of them round the congested CORDIC corner, and one 33 um
    # net came back with 0.4 pF and a setup miss of 13.7 ns.
    # Nets that the route before left detoured go again too, with their neighbours if the global
    # route detours them again (eco_route).
    set detoured [eco_detoured route_eco [lmap net [[ord::get_db_block] getNets] {$net getName}] detailed]
    eco_summary route_eco "detoured nets before: [llength $detoured]"
    # A pass with nothing to change keeps the database as it is
    set nets [lsort -unique [concat $nets $detoured]]
    if {[llength $nets] > 0} {
      eco_route route_eco $nets @END@
    } else {
      eco_summary route_eco "nothing to route again"
    }
    save_stage route_eco
  }]
  eco_antenna_rounds route_eco $antenna_rounds $end_iteration
  if {![eco_keep_step "pass $pass" state$pass]} {
    break
  }
  set source route_eco
}

# Detours left by the antenna rounds
# An antenna round routes the nets that get diodes again, and its incremental route can send such a net
# far round: in run f12, u_out_stage._1315_ (261 um between its pins) came out of pass 2's route at 402
# um and out of its antenna round at 2,394 um on met1 and met2, with a slew of 2.254 ns at ss. Nets
# detoured after the last pass are routed once more on their own, and any antenna round after that runs
# as before. The step is kept on the same terms as a pass.
file delete $build/route_eco/detours_routed
eco_session route_eco detours [string map [list @END@ $end_iteration] {
  load_stage route_eco
  eco_route_settings
  eco_snapshot
  set detoured [eco_detoured route_eco [lmap net [[ord::get_db_block] getNets] {$net getName}] detailed]
  eco_summary route_eco "detoured nets after the passes: [llength $detoured]"
  if {[llength $detoured] > 0} {
    eco_route route_eco $detoured @END@
    set left [eco_detoured route_eco $detoured detailed]
    eco_summary route_eco "detoured nets once routed again: [llength $left]"
    save_stage route_eco
    close [open $::build/route_eco/detours_routed w]
  }
}]
if {[file exists $build/route_eco/detours_routed]} {
  eco_antenna_rounds route_eco $antenna_rounds $end_iteration
  eco_keep_step "detour step" detours
}
set markers [eco_report_route route_eco]

# Timing of the database that the stage gives, on the extraction of its state
eco_session route_eco timing [string map [list @LABEL@ $kept_label] {
  load_stage route_eco
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  eco_read_parasitics route_eco @LABEL@
  eco_report_corners route_eco after
  eco_report_paths route_eco
}]
eco_summary route_eco "runtime [expr {([clock seconds] - $start_time) / 60}] min"
puts [exec cat [report_file route_eco summary.txt]]
if {$markers > 0} {
  error "route_eco: $markers router markers remain"
}
file rename -force [stage_path route_eco] [flow_stage_path route_eco]
exit
