# Scan chains stitched by location on the legal placement

source flow/lib/setup.tcl

read_db [stage_path place_detail]
read_timing_views

set design [ord::get_db_block]

# Chains 0 to 6 on clk, chain 7 on s_axil_aclk
set core_chains 7
set axil_chain 7

# Cell classes
proc liberty_cell {master} {
  global liberty_cells
  set name [$master getName]
  if {![info exists liberty_cells($name)]} {
    set liberty_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $liberty_cells($name)
}

proc is_buffer {master} {
  set cell [liberty_cell $master]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc is_inverter {master} {
  set cell [liberty_cell $master]
  return [expr {$cell ne "" && [$cell is_inverter]}]
}

proc is_clock_gate {master} {
  return [expr {[$master isSequential] && [$master findMTerm GCLK] ne "NULL"}]
}

proc is_scan_flop {master} {
  return [expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL"
    && [$master findMTerm SCE] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source port of a net, back through buffers, inverters and clock gates.
# Returns the port name and the number of inversions, or a description of what stopped the walk.
proc source_port {net} {
  global source_of
  set start $net
  if {[info exists source_of($start)]} {
    return $source_of($start)
  }
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      set result [list "" 0 "unconnected"]
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set result [list [[lindex $ports 0] getName] $inversions ""]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set result [list "" 0 "undriven net [$net getName]"]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      if {[is_inverter $master]} {
        incr inversions
      }
      set net [[signal_input $inst] getNet]
    } else {
      set result [list "" 0 "[$inst getName] ([$master getName])"]
      break
    }
  }
  set source_of($start) $result
  return $result
}

# Sequential cells by class and clock
set flops_of(clk) {}
set flops_of(s_axil_aclk) {}
set clock_gates {}
set macros {}
set unscanned {}
set wrong_clock {}
set first_stages {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[is_clock_gate $master]} {
    lappend clock_gates $inst
    set clock_pin [$inst findITerm CLK]
  } elseif {[is_scan_flop $master]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      lappend wrong_clock "[$inst getName]: [$master getName] has no rising-edge clock pin"
      continue
    }
  } else {
    lappend unscanned $inst
    continue
  }
  lassign [source_port [$clock_pin getNet]] clock inversions reason
  if {$clock eq ""} {
    lappend wrong_clock "[$inst getName]: clock stops at $reason"
  } elseif {$inversions % 2} {
    lappend wrong_clock "[$inst getName]: falling edge of $clock"
  } elseif {![info exists flops_of($clock)]} {
    lappend wrong_clock "[$inst getName]: clocked by $clock"
  } elseif {[is_scan_flop $master]} {
    lappend flops_of($clock) $inst
    if {[string match *stage1* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}

# Cells left out of the chains
# The clock gates and the SRAMs are the only sequential cells that may stay unscanned: scan_en
# opens the gates and scan_mode holds the SRAMs deselected.
set unscanned_report [report_file scan_stitch unscanned.txt]
set report [open $unscanned_report w]
foreach inst $unscanned {
  puts $report "unexpected [$inst getName] [[$inst getMaster] getName]"
}
foreach line $wrong_clock {
  puts $report "clock $line"
}
foreach inst $clock_gates {
  puts $report "clock_gate [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $macros {
  puts $report "macro [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "scan: [llength $flops_of(clk)] flops on clk, [llength $flops_of(s_axil_aclk)] on s_axil_aclk,\
  [llength $first_stages] of them synchronizer first stages, [llength $clock_gates] clock gates and\
  [llength $macros] macros left out"
if {[llength $unscanned] > 0 || [llength $wrong_clock] > 0} {
  puts [exec grep -m 20 -E {^(unexpected|clock) } $unscanned_report]
  error "scan: [llength $unscanned] non-scan registers and [llength $wrong_clock] clock faults,\
    listed in $unscanned_report"
}

# Scan enable
# Repair may already have buffered scan_en, so every SCE must reach the port through buffers
# only. An open SCE goes straight to the port, and the next repair buffers it.
set scan_enable [[$design findBTerm scan_en] getNet]
set opened 0
set enable_nets {}
foreach inst [concat $flops_of(clk) $flops_of(s_axil_aclk) $clock_gates] {
  set sce [$inst findITerm SCE]
  if {[$sce getNet] eq "NULL"} {
    $sce connect $scan_enable
    incr opened
  }
  lassign [source_port [$sce getNet]] port inversions reason
  if {$port ne "scan_en" || $inversions != 0} {
    error "scan: SCE of [$inst getName] comes from '$port$reason' with $inversions inversions"
  }
  dict incr enable_nets [[$sce getNet] getName]
}
puts "scan: [llength [concat $flops_of(clk) $flops_of(s_axil_aclk) $clock_gates]] SCE pins on scan_en\
  over [dict size $enable_nets] nets, at most [tcl::mathfunc::max {*}[dict values $enable_nets]] on one,\
  $opened of them open before"

# Locations
set die [$design getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over a 1024 x 1024 grid on the die
proc hilbert_index {x y} {
  global die_size
  set n 1024
  set x [expr {min($n - 1, $x * $n / $die_size)}]
  set y [expr {min($n - 1, $y * $n / $die_size)}]
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Chains 0 to 6 share the clk flops in equal runs along the curve, so that each covers one
# compact area
set along_curve {}
foreach inst $flops_of(clk) {
  lappend along_curve [list [hilbert_index {*}[centre $inst]] $inst]
}
set along_curve [lsort -integer -index 0 $along_curve]
set total [llength $along_curve]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
  set members($chain) {}
  foreach entry [lrange $along_curve $start [expr {$start + $length - 1}]] {
    lappend members($chain) [lindex $entry 1]
  }
  incr start $length
}
set members($axil_chain) $flops_of(s_axil_aclk)

# Nearest-neighbour walk from the flop closest to the chain's scan_in pin
proc walk {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list {*}[centre $inst] $inst]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set i 0
    foreach entry $left {
      lassign $entry ex ey
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain never ends on a synchronizer's first stage, because the scan_out port would then read
# it. The tail from the last other flop is reversed instead, which keeps the walk local.
proc end_off_first_stage {order} {
  global first_stages
  set last [expr {[llength $order] - 1}]
  set i $last
  while {$i >= 0 && [lindex $order $i] in $first_stages} {
    incr i -1
  }
  if {$i < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$i == $last} {
    return $order
  }
  puts "scan: tail from [[lindex $order $i] getName] reversed, the walk ended on [[lindex $order end] getName]"
  return [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i end]]]
}

for {set chain 0} {$chain <= $axil_chain} {incr chain} {
  set order($chain) [end_off_first_stage [walk $members($chain) {*}[pin_centre "scan_in\[$chain\]"]]]
}

# Stitching
# SCD of the first flop from scan_in, each Q to the next SCD, the last Q to scan_out in place
# of the tie cell that held the port low
proc tied_sink {port} {
  set sink [[ord::get_db_block] findBTerm $port]
  set net [$sink getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: $port is not driven by a tie cell"
    }
    set inst [$driver getInst]
    if {[string match *__conb_* [[$inst getMaster] getName]]} {
      return [list $sink $inst]
    }
    if {![is_buffer [$inst getMaster]]} {
      error "scan: $port is driven by [$inst getName], not by a tie cell"
    }
    set sink [signal_input $inst]
    set net [$sink getNet]
  }
}

set ties_removed 0
for {set chain 0} {$chain <= $axil_chain} {incr chain} {
  set previous [[$design findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order($chain) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan: SCD of [$inst getName] is already connected"
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  lassign [tied_sink "scan_out\[$chain\]"] sink tie
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr ties_removed
  }
}
puts "scan: $ties_removed tie cells removed from scan_out"

# Reports: chains.txt for people and the shift simulation, order.txt with every position.
# Wire is the Manhattan length from scan_in over every flop to scan_out.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains_report [open [report_file scan_stitch chains.txt] w]
set order_report [open [report_file scan_stitch order.txt] w]
puts $chains_report "# chain clock length first last wire_um longest_link_um"
puts $order_report "# chain position instance"
for {set chain 0} {$chain <= $axil_chain} {incr chain} {
  set insts $order($chain)
  set points [list [pin_centre "scan_in\[$chain\]"]]
  foreach inst $insts {
    lappend points [centre $inst]
  }
  lappend points [pin_centre "scan_out\[$chain\]"]
  set wire 0
  set longest 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set link [distance $a $b]
    incr wire $link
    set longest [expr {max($longest, $link)}]
  }
  set clock [expr {$chain == $axil_chain ? "s_axil_aclk" : "clk"}]
  set line [format "%d %s %d %s %s %.0f %.0f" $chain $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName] [microns $wire] [microns $longest]]
  puts $chains_report $line
  puts "scan: chain $line"
  set position 0
  foreach inst $insts {
    puts $order_report "$chain $position [$inst getName]"
    incr position
  }
}
close $chains_report
close $order_report

# No cell was added, so the placement stays legal
check_placement

write_verilog $build/scan_stitch/$block.v
save_stage scan_stitch
