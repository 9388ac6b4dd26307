# Clock trees: a placed clk trunk with taps, the tree builder below the taps, then setup and hold repair

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl
source flow/satun_wf/regions.tcl

load_stage scan_stitch
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set chip [ord::get_db_block]
set branch_cell sky130_fd_sc_hd__clkbuf_8

# Stages are buf_16, not clkbuf_16: at the slow corner it is 0.06 to 0.08 ns faster on the same load, with
# the same rising slew and a sharper falling one, and the clk path to the pipe registers has seven stages.
set trunk_cell sky130_fd_sc_hd__buf_16

# Repair drops buffers in the rowless write channels, so the legalizer may move a cell that far.
set max_displacement {700 300}

proc report_corners {stage label} {
  set summary [open [report_file $stage summary.txt] a]
  foreach corner $::corners {
    set line [format "%-12s %-14s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $summary $line
    puts $line
  }
  close $summary
}
file delete [report_file cts summary.txt]

# Capture registers at their dout1 pins (capture.tcl), before the tree is built for them
source flow/satun_wf/capture.tcl
source flow/satun_wf/eco_room.tcl
reserve_eco_room
set capture_line [capture_registers cts 1]
detailed_placement -max_displacement $max_displacement
set capture_line [format "%s, farthest %.1f um from its pin once legal" $capture_line [capture_distance cts]]
set summary [open [report_file cts summary.txt] a]
puts $summary $capture_line
close $summary
puts "cts: $capture_line"

# Geometry
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc region_middle {name} {
  lassign [dict get $::regions $name] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc region_of {point} {
  dict for {name box} $::regions {
    if {[box_contains $box {*}$point]} {
      return $name
    }
  }
  return centre_strip
}

# A buffer location inside an SRAM, or within 3 um of one, moves to the nearest point 3 um outside it, so
# that legalization does not carry the buffer across the macro.
proc clear_of_srams {point} {
  lassign $point x y
  foreach inst [instances_of $::sram_master] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - 3.0}]
    set y0 [expr {$y0 - 3.0}]
    set x1 [expr {$x1 + 3.0}]
    set y1 [expr {$y1 + 3.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] move x y
    }
  }
  lassign [box_microns [$::chip getCoreArea]] x0 y0 x1 y1
  return [list [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}] [expr {min(max($y, $y0 + 2.0), $y1 - 2.0)}]]
}

# Clock nets
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# The new buffer takes the loads off their net and drives them from a net of its own. insert_buffer may
# number the names that it is given, so the buffer is found from its first load. It is marked as a netlist
# cell, because the tree builder skips a listed net whose driver a timing repair inserted (CTS-0105).
proc add_buffer {name loads location cell} {
  set pins [lmap iterm $loads {get_pins [pin_name $iterm]}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [clear_of_srams $location] \
    -buffer_name $name -net_name $name
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  $buffer setSourceType NETLIST
  return $buffer
}

# Sinks of a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set next [output_net $inst]
    set master [[$inst getMaster] getName]
    if {$next ne "NULL" && ([is_clock_gate $inst] || [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master])} {
      lappend found {*}[clock_sinks $next]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Arrival of the rising clk edge at a pin in one corner, the latest (max) or earliest (min), in ns
proc clock_arrival {iterm corner side} {
  set best ""
  foreach vertex [[get_pins [pin_name $iterm]] vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] || $scene ne $corner} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  return $best
}

proc latest_arrival {inst corner} {
  set late 0.0
  foreach iterm [clock_sinks [output_net $inst]] {
    set late [expr {max($late, [clock_arrival $iterm $corner max])}]
  }
  return $late
}

# Sinks of clk
set clk_net [[$chip findBTerm clk] getNet]
set pipe_gate ""
set capture_gates {}
set sram_pins {}
set registers {}
foreach iterm [clock_loads $clk_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[is_clock_gate $inst]} {
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      dict set capture_gates $bank $iterm
    } else {
      set pipe_gate $iterm
    }
  } else {
    lappend registers $iterm
  }
}
if {$pipe_gate eq "" || [dict size $capture_gates] != 6 || [llength $sram_pins] != 12} {
  error "clk: expected the pipe gate, six capture gates and twelve SRAM clock pins"
}

# Register trees
# Each group of registers gets a tree of its own by recursive bisection: the sinks are halved at the median
# of their longer extent, a stage drives each cluster of about 40 registers or 150 x 150 um, and further
# stages sit three bisections above the leaves and then every second bisection up to the top. Every path
# then has the same number of stages, each loaded with about 0.1 to 0.2 pF. The tree builder's own trees
# measured 2.8 to 3.2 ns below the pipe gate at the slow corner, with 0.5 to 0.9 ns of skew among their own
# sinks, because it puts a buffer at every level of its H-tree.
set leaf_size 40
set leaf_area 22500.0
set regions [stack_regions]

proc bisect {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Items are {iterm x y}. Returns the items that the level above connects to.
proc grow {name items depth leaf_depth stage_depths} {
  set split [expr {[llength $items] > 1 && $depth < $leaf_depth}]
  if {$split} {
    set children {}
    foreach part [bisect $items] suffix {0 1} {
      lappend children {*}[grow $name$suffix $part [expr {$depth + 1}] $leaf_depth $stage_depths]
    }
    if {$depth ni $stage_depths} {
      return $children
    }
  } else {
    set drivers [leaf_drivers $name $items]
    if {$depth > 0 || [llength $drivers] == 1} {
      return $drivers
    }
    set children $drivers
    set name ${name}root
  }
  set location [centroid [lmap item $children {lrange $item 1 2}]]
  set reach 0.0
  foreach item $children {
    set reach [expr {$reach + [distance $location [lrange $item 1 2]]}]
  }
  if {$split && $reach > $::stage_reach && [llength $children] > 1} {
    if {$depth > 0} {
      return [stage_drivers $name $children $location]
    } elseif {$::split_root} {
      return [stage_drivers $name $children $location 1]
    }
    set children [stage_drivers ${name}part $children $location]
  }
  set buffer [add_buffer $name [lmap item $children {lindex $item 0}] $location $::trunk_cell]
  return [list [list [$buffer findITerm A] {*}$location]]
}

# Stages side by side at one location, halved until each one's children lie within stage_reach of it in sum,
# or once only (levels 1)
proc stage_drivers {name children location {levels 8}} {
  set reach 0.0
  foreach item $children {
    set reach [expr {$reach + [distance $location [lrange $item 1 2]]}]
  }
  if {[llength $children] > 1 && $reach > $::stage_reach && $levels > 0} {
    set drivers {}
    foreach part [bisect $children] suffix {a b} {
      lappend drivers {*}[stage_drivers $name$suffix $part $location [expr {$levels - 1}]]
    }
    return $drivers
  }
  set buffer [add_buffer $name [lmap item $children {lindex $item 0}] $location $::trunk_cell]
  return [list [list [$buffer findITerm A] {*}$location]]
}

# Leaves
# A leaf whose estimated load is over leaf_load is driven by two stages, each at the centroid of its half,
# and so on down. The sign-off clocks check holds register clock pins to 0.15 ns at tt, and run r5's leaves of
# 40 registers over up to 150 x 150 um gave 0.29 ns there at 1,940 pins. A leaf buf_16 gives about 0.15 ns
# at tt on 140 fF of extracted load, so the estimate (2 fF a pin and 0.215 fF/um of clock wire over half the
# Chung-Graham Steiner length, which reads about 30% over the extracted load) is held to 100 fF.
set leaf_load 0.100
proc leaf_estimate {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  set wire [expr {max(0.5 * sqrt($count * $width * $height), $width + $height)}]
  return [expr {$count * 0.002 + 0.000215 * $wire}]
}

proc leaf_drivers {name items} {
  if {[llength $items] > 1 && [leaf_estimate $items] > $::leaf_load} {
    set drivers {}
    foreach part [bisect $items] suffix {a b} {
      lappend drivers {*}[leaf_drivers $name$suffix $part]
    }
    return $drivers
  }
  set location [centroid [lmap item $items {lrange $item 1 2}]]
  set buffer [add_buffer $name [lmap item $items {lindex $item 0}] $location $::trunk_cell]
  return [list [list [$buffer findITerm A] {*}$location]]
}

# A stage whose children lie more than 1200 um from it in sum (about 0.25 pF of wire) is built as stages
# side by side, each driving a part, because one stage of that load leaves a slew that slows the next
# stage as well. Split leaves add children, so the halving goes on until every part is within the reach. A gate
# tree's root is halved once, because the gate is a weak driver (four parts behind the pipe gate in run x3
# made it 0.18 ns slower). Any other root is padded at its top, so it stays one stage and drives the parts
# from beside them.
set stage_reach 1200.0

# Returns the root buffer, the stage at depth 0.
proc register_tree {name loads {split_root 0}} {
  set ::split_root $split_root
  set items [lmap iterm $loads {list $iterm {*}[iterm_location $iterm]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set leaves [expr {max(1.0, double([llength $loads]) / $::leaf_size, $area / $::leaf_area)}]
  set leaf_depth [expr {int(round(log($leaves) / log(2)))}]
  set stage_depths {0}
  for {set depth [expr {$leaf_depth - 3}]} {$depth > 0} {incr depth -2} {
    lappend stage_depths $depth
  }
  set top [grow ${name}_ $items 0 $leaf_depth $stage_depths]
  return [[lindex $top 0 0] getInst]
}

# Every clock gate goes to the centroid of its registers, where its tree's root stands. The placer leaves
# a gate beside its enable logic, up to 450 um from there, and the gate would drive that wire itself,
# which is slower than a stage of the trunk over the same distance.
proc gate_tree {name gate} {
  set loads [clock_loads [[[$gate getInst] findITerm GCLK] getNet]]
  set location [centroid [lmap iterm $loads {iterm_location $iterm}]]
  [$gate getInst] setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  [$gate getInst] setPlacementStatus PLACED
  register_tree $name $loads 1
  return $location
}

set pipe_location [gate_tree clk_pipe_tree $pipe_gate]
dict for {bank gate} $capture_gates {
  gate_tree clk_capture_tree$bank $gate
}

# Trunk
# The clk pin sits at the southwest corner and the pipe gate in the middle of the centre strip, about 1.7 mm
# of routing away. Two stages of about 850 um reach it: one beside the pin drives north in the west strip and
# into the west read gap, where the second drives on east to the gate and to the centre node and the feeders
# of the far read nodes beside it. Everything else hangs from branch nodes and is padded to the pipe tree's
# arrival: one in the west read gap, driven from the pin's buffer beside the second trunk stage, one in each
# outer strip for the write clocks (clk0), one beside the pipe gate, and one in the east read gap, reached
# through a feeder beside the gate. Each SRAM row has a read node beside the gate, on the second trunk stage,
# which drives the row's two capture gates, so that a capture branch has as many stages as the pipe tree.
lassign [box_microns [[$chip findBTerm clk] getBBox]] x0 y0 x1 y1
lassign [box_microns [$chip getCoreArea]] core_x0 core_y0 core_x1 core_y1
set port_location [list [expr {$core_x0 + 2.0}] [expr {max(($y0 + $y1) / 2, $core_y0 + 1.0)}]]
set west_y [lindex [region_middle read_gap_west] 1]
set rise [expr {$west_y - [lindex $port_location 1]}]
set route [expr {$rise + [distance [list [lindex $port_location 0] $west_y] $pipe_location]}]
set west_location [list [expr {[lindex $port_location 0] + $route / 2 - $rise}] $west_y]

# Read faces
# Row A reads out on its bottom edge into the south band, row B on its top edge into the write channel and row C
# on its top edge into the north band. The clk1 buffers of a row stand in the centre strip at the level of its
# clk1 pins.
lassign [dict get $regions centre_strip] centre_x0 centre_y0 centre_x1 centre_y1
set centre_x [expr {($centre_x0 + $centre_x1) / 2}]
set read_levels {}
foreach inst [srams_by_bank] bank {0 1 2 3 4 5} {
  lassign [iterm_location [$inst findITerm clk1]] x y
  dict set read_levels [expr {$bank / 2}] [expr {min(max($y, $core_y0 + 4.0), $core_y1 - 4.0)}]
}
set read_rows {south middle north}

# name {location parent}, parents first
set nodes [dict create \
  clk_port_buffer [list $port_location ""] \
  clk_trunk_west [list $west_location clk_port_buffer] \
  clk_branch_west [list $west_location clk_port_buffer] \
  clk_branch_west_strip [list [list [expr {$core_x0 + 10.0}] $west_y] clk_branch_west] \
  clk_branch_centre [list $pipe_location clk_trunk_west] \
  clk_read_south [list $pipe_location clk_trunk_west] \
  clk_read_middle [list $pipe_location clk_trunk_west] \
  clk_read_north [list $pipe_location clk_trunk_west] \
  clk_feed_east [list $pipe_location clk_branch_centre] \
  clk_branch_east [list [region_middle read_gap_east] clk_feed_east] \
  clk_branch_east_strip [list [list [expr {$core_x1 - 10.0}] $west_y] clk_branch_east] \
]
set branch_nodes [lsearch -all -inline [dict keys $nodes] clk_branch_*]

# Branches
# Every SRAM clock pin gets a clkbuf_8 of its own, every capture gate a stage, and the free-running registers
# of each region a tree. Each joins the nearest branch node, and the balancing below pads it. A node that
# also drives other nodes drives the SRAM clock pins through a local stage, so that the long runs of the
# trunk do not carry their load. A bank's capture gate hangs from the read node of its row, and its clk1
# from the capture gate's own stage, so that the two share every stage down to that one. The capture rule,
# judged with the common path counted once, then depends only on the gate and its tree against the clk1
# pads, and the 10% between early and late delays is lost on those alone. A capture gate whose registers
# spread far enough to need two stages hangs from a feeder beside the west branch node instead, a stage
# earlier, because from the read node it would arrive after the pipe registers and take its clk1 further
# still.
# Stages from a gate to its registers
proc tree_levels {gate} {
  set levels 0
  set net [output_net $gate]
  while {1} {
    set first [[lindex [clock_loads $net] 0] getInst]
    if {[[$first getMaster] getName] ne $::trunk_cell} {
      return $levels
    }
    incr levels
    set net [output_net $first]
  }
}

set branches {}
foreach iterm $sram_pins {
  regexp {g_bank\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> bank
  set pin [[$iterm getMTerm] getName]
  set location [iterm_location $iterm]
  if {$pin eq "clk1"} {
    set edge [expr {[lindex $location 0] < $centre_x ? $centre_x0 + 4.0 : $centre_x1 - 4.0}]
    set location [list $edge [dict get $read_levels [expr {$bank / 2}]]]
  }
  dict set branches clk_sram${bank}_$pin [list [list $iterm] $location]
}
# A capture branch's stage stands halfway between its gate, beside the bank's read face in a margin band or
# the write channel, and the node that drives it. At the gate it left the read node 1,330 um of wire (0.81 ns
# of slew at ss on the closing run's first tree).
# Where the bank's own macro lies between the node and the gate (the node in a read gap, the gate at
# the far face), the halfway point can fall on the macro's other side, and the stage's wire then goes
# round the macro: run f11's bank 2 stage stood below row B with its gate above it, 3,051 um of routed
# wire, 0.956 ns of slew and 1.119 ns of skew at ss on extracted parasitics. There the stage stands on
# the gate's side, beside the macro's edge that faces the centre strip.
# That makes the feed to the stage the whole way, 1,347 and 1,386 um for banks 1 and 3 in run f16, and one
# buf_16 at ss gives about 1.5 ns of slew per pF: 0.514 ns at bank 3's stage on met3 and met4, over the
# 0.5 ns limit. A feed over 1,000 um gets a relay stage at the corner of its way, beside the same macro
# edge at the node's height.
set capture_relays [dict create]
dict for {bank iterm} $capture_gates {
  set source [expr {[tree_levels [$iterm getInst]] > 1 ? $west_location : $pipe_location}]
  lassign [iterm_location $iterm] gate_x gate_y
  set location [list [expr {([lindex $source 0] + $gate_x) / 2}] [expr {([lindex $source 1] + $gate_y) / 2}]]
  set macro [$chip findInst "u_corner_turn.g_bank\\\[$bank\\\].u_sram.u_macro"]
  if {$macro eq "NULL"} {
    error "clk: no SRAM instance for bank $bank"
  }
  lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
  set source_y [lindex $source 1]
  if {($gate_y > $my1 && $source_y < $my0) || ($gate_y < $my0 && $source_y > $my1)} {
    set edge_x [expr {abs($mx1 - $centre_x) < abs($mx0 - $centre_x) ? $mx1 + 6.0 : $mx0 - 6.0}]
    set location [list $edge_x $gate_y]
    if {[distance $source $location] > 1000.0} {
      dict set capture_relays $bank [list $edge_x $source_y]
    }
  }
  dict set branches clk_capture$bank [list [list $iterm] $location]
}
set register_groups {}
foreach iterm $registers {
  dict lappend register_groups [region_of [iterm_location $iterm]] $iterm
}

set node_loads [dict create clk_trunk_west [list $pipe_gate]]
set local_loads {}
set branch_buffers [dict create clk_pipe_tree [$pipe_gate getInst]]
dict for {region loads} $register_groups {
  set name clk_tree_$region
  dict set branch_buffers $name [register_tree $name $loads]
}
dict for {name branch} $branches {
  lassign $branch loads location
  set cell [expr {[string match clk_capture* $name] ? $trunk_cell : $branch_cell}]
  dict set branch_buffers $name [add_buffer $name $loads $location $cell]
}
dict for {bank gate} $capture_gates {
  set input [[dict get $branch_buffers clk_sram${bank}_clk1] findITerm A]
  $input disconnect
  $input connect [output_net [dict get $branch_buffers clk_capture$bank]]
}
dict for {name buffer} $branch_buffers {
  if {$name eq "clk_pipe_tree"} {
    continue
  }
  set location [iterm_location [$buffer findITerm A]]
  set nearest ""
  foreach node $branch_nodes {
    set gap [distance $location [lindex [dict get $nodes $node] 0]]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list $node $gap]
    }
  }
  if {[string match clk_sram*_clk1 $name]} {
    continue
  } elseif {[regexp {^clk_capture([0-9])$} $name -> bank]} {
    if {[tree_levels [[dict get $capture_gates $bank] getInst]] > 1} {
      dict set nodes clk_feed_capture$bank [list $west_location clk_branch_west]
      if {[dict exists $capture_relays $bank]} {
        dict set nodes clk_relay_capture$bank [list [dict get $capture_relays $bank] clk_feed_capture$bank]
        dict lappend node_loads clk_relay_capture$bank [$buffer findITerm A]
      } else {
        dict lappend node_loads clk_feed_capture$bank [$buffer findITerm A]
      }
    } else {
      dict lappend local_loads clk_read_[lindex $read_rows [expr {$bank / 2}]] [$buffer findITerm A]
    }
  } elseif {$name eq "clk_tree_centre_strip"} {
    dict lappend node_loads clk_branch_centre [$buffer findITerm A]
  } elseif {[string match clk_sram* $name]} {
    dict lappend local_loads [lindex $nearest 0] [$buffer findITerm A]
  } else {
    dict lappend node_loads [lindex $nearest 0] [$buffer findITerm A]
  }
}

# Nodes are built from the leaves up, each taking its branches and its child nodes off the clk net.
set node_buffers [dict create]
set parents [lmap {node entry} $nodes {lindex $entry 1}]
foreach node [lreverse [dict keys $nodes]] {
  lassign [dict get $nodes $node] location parent
  if {[dict exists $local_loads $node]} {
    set loads [dict get $local_loads $node]
    if {$node in $parents} {
      set loads [list [[add_buffer ${node}_local $loads $location $trunk_cell] findITerm A]]
    }
    dict lappend node_loads $node {*}$loads
  }
  if {![dict exists $node_loads $node]} {
    continue
  }
  set buffer [add_buffer $node [dict get $node_loads $node] $location $trunk_cell]
  dict set node_buffers $node $buffer
  if {$parent ne ""} {
    dict lappend node_loads $parent [$buffer findITerm A]
  }
}
set loose [llength [clock_loads $clk_net]]
if {$loose != 1} {
  error "clk: $loose loads left on the port net"
}

# s_axil_aclk tree
# The register-bus logic sits by its pins on the south edge, so its tree stays local: a clkbuf_16 beside
# the pin, and the tree builder below it. Its own non-default rules are left off because repair after the
# tree stops on them (ODB-0445).
set bus_net [[$chip findBTerm s_axil_aclk] getNet]
lassign [box_microns [[$chip findBTerm s_axil_aclk] getBBox]] x0 y0 x1 y1
set bus_buffer [add_buffer s_axil_aclk_port_buffer [clock_loads $bus_net] \
  [list [expr {($x0 + $x1) / 2}] [expr {$core_y0 + 1.0}]] $trunk_cell]
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [[output_net $bus_buffer] getName] \
  -root_buf $trunk_cell \
  -buf_list [list $branch_cell $trunk_cell] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr none
report_cts -out_file [report_file cts cts.txt]
detailed_placement -max_displacement $max_displacement

# Constraints against the built tree
# The SDC propagates the clocks and moves the port budgets to the mean arrival once clock_tree_built is
# set, so it is read again before any measurement or repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
report_corners cts tree

# Balancing
# Every branch but the read clocks is padded with clkbuf_8 stages at its top until its latest sink at the
# slow corner comes within one stage of the latest register of any tree, overshooting by a fifth of a stage at
# most. The capture branches are padded to the nearest stage to 0.2 ns short of that, because their clk1
# must follow them and ends 0.2 to 0.5 ns later. With banks 1 and 3 a relay stage later, 0.4 ns short left
# banks 0, 2 and 4's capture registers 0.77 ns before bank 3's clk1 at ss (run f18's first tree, on
# placement estimates), over the 0.7 ns skew limit. Each bank's clk1 is then padded until the capture rule
# holds at both corners: the earliest edge at clk1 must follow the latest edge at the capture registers by their
# hold time and the 0.05 ns hold uncertainty, with the early and late arrivals at the capture gate's stage
# counted as one, and 0.01 ns kept. The hold time is the largest over both corners, the fast one's.
set pad_count 0
proc add_pads {branch count} {
  set buffer [dict get $::branch_buffers $branch]
  set location [iterm_location [$buffer findITerm A]]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [add_buffer ${branch}_pad$::pad_count [list [$buffer findITerm A]] $location $::branch_cell]
    incr ::pad_count
  }
}

# Delay of one clkbuf_8 pad driving the next, as measured on this tree
proc pad_delay {corner} {
  return [dict get {ss_100C_1v60 0.215 ff_n40C_1v95 0.08} $corner]
}

proc measure {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Capture branches are measured at the gate, because their stage also drives the clk1 chain.
proc branch_latest {name corner} {
  if {[regexp {^clk_capture([0-9])$} $name -> bank]} {
    return [latest_arrival [[dict get $::capture_gates $bank] getInst] $corner]
  }
  return [latest_arrival [dict get $::branch_buffers $name] $corner]
}

# Largest hold time of the capture registers behind a gate, over every corner loaded, in ns
proc capture_hold {gate} {
  set worst ""
  foreach iterm [clock_sinks [output_net [$gate getInst]]] {
    foreach vertex [[get_pins "[[$iterm getInst] getName]/D"] vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "hold"} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          foreach delay [$edge arc_delays $arc] {
            if {$worst eq "" || $delay > $worst} {
              set worst $delay
            }
          }
        }
      }
      $edges finish
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst * 1e9}]
}

proc register_target {} {
  set target 0.0
  dict for {name buffer} $::branch_buffers {
    if {[string match clk_*tree* $name]} {
      set late [branch_latest $name $::slow_corner]
      puts $::balance [format "%-28s latest %.3f ns" $name $late]
      set target [expr {max($target, $late)}]
    }
  }
  return $target
}

set balance [open [report_file cts balance.txt] w]
set capture_lead 0.2
for {set round 1} {$round <= 3} {incr round} {
  measure
  set target [register_target]
  set step [pad_delay $slow_corner]
  set added 0
  dict for {name buffer} $branch_buffers {
    if {[string match clk_sram*_clk1 $name] || $name eq "clk_pipe_tree"} {
      continue
    }
    set late [branch_latest $name $slow_corner]
    set goal [expr {[string match clk_capture* $name] ? $target - $capture_lead : $target}]
    set count [expr {int(floor(($goal - $late) / $step + ($goal < $target ? 0.5 : 0.2)))}]
    puts $balance [format "round %d %-28s latest %.3f ns against %.3f, %d pads of %.3f" $round $name $late $goal \
      [expr {max(0, $count)}] $step]
    if {$count > 0} {
      add_pads $name $count
      incr added $count
    }
  }
  if {!$added} {
    break
  }
}

# Leaves
# The bisection gives every leaf the same number of stages but not the same wire, and a leaf over a dense
# cluster (the register file's coefficients) arrives up to 0.45 ns before the latest. Each leaf of the
# register trees is padded like a branch.
proc tree_leaves {} {
  set leaves {}
  foreach inst [$::chip getInsts] {
    if {![regexp {^clk_(pipe_)?tree_} [$inst getName]] || [string match *_pad* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 1
    foreach iterm [clock_loads $net] {
      if {[[[$iterm getInst] getMaster] getName] eq $::trunk_cell} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

measure
set target [register_target]
set step [pad_delay $slow_corner]
foreach leaf [tree_leaves] {
  set late [latest_arrival $leaf $slow_corner]
  set count [expr {int(floor(($target - $late) / $step + 0.2))}]
  if {$count > 0} {
    puts $balance [format "leaf %-32s latest %.3f ns against %.3f, %d pads" [$leaf getName] $late $target $count]
    set location [iterm_location [$leaf findITerm A]]
    set top $leaf
    for {set i 0} {$i < $count} {incr i} {
      set top [add_buffer [$leaf getName]_pad$pad_count [list [$top findITerm A]] $location $branch_cell]
      incr pad_count
    }
  }
}

# Read clocks against the capture rule
set holds [dict create]
dict for {bank gate} $capture_gates {
  dict set holds $bank [capture_hold $gate]
}
for {set round 1} {$round <= 6} {incr round} {
  measure
  set added 0
  dict for {bank gate} $capture_gates {
    set capture [dict get $branch_buffers clk_capture$bank]
    set read_clock [dict get $branch_buffers clk_sram${bank}_clk1]
    set common [$capture findITerm X]
    set need 0.0
    foreach corner $corners {
      set early [clock_arrival [lindex [clock_sinks [output_net $read_clock]] 0] $corner min]
      set late [latest_arrival [$gate getInst] $corner]
      set credit [expr {[clock_arrival $common $corner max] - [clock_arrival $common $corner min]}]
      set margin [expr {$early - $late - [dict get $holds $bank] - 0.05 + $credit - 0.01}]
      set pads [expr {-$margin / [pad_delay $corner]}]
      puts $balance [format "capture %d round %d %-14s clk1 earliest %.3f ns, capture latest %.3f ns, hold %.3f, credit %.3f, margin %.3f ns, %.2f pads short" \
        $bank $round $corner $early $late [dict get $holds $bank] $credit $margin $pads]
      set need [expr {max($need, $pads)}]
    }
    if {$need > 0.0} {
      add_pads clk_sram${bank}_clk1 [expr {int(ceil($need))}]
      incr added
    }
  }
  if {!$added} {
    break
  }
}
close $balance
puts "balancing: $pad_count pads"
detailed_placement -max_displacement $max_displacement
measure
report_corners cts balanced

# Scan enable and core reset trees
# scan_en reaches 6,770 SCE pins and rst_core_n about 950 reset pins. Placement's repair buffers them by
# load and slew alone, and setup repair then strings rebuffer chains on them: on the tree stage's repair of
# run f11, scan_en took 8.5 ns from its port buffer to the SCE pins of the register-bus crossing (-1.255
# ns at ss), and scan_en and reset recovery made most of the 305 endpoints within 0.5 ns of failing on
# the frozen design (run s10). Each net's buffers are removed below its first stage (the port buffer, or
# the reset bypass gate), and its loads get a tree of buf_16 stages by the same bisection as the registers.
proc is_plain_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc signal_fanout {net buffers_name loads_name} {
  upvar 1 $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [output_net $inst]
    if {[is_plain_buffer $inst] && $next ne "NULL"} {
      lappend buffers [$inst getName]
      signal_fanout $next buffers loads
    } else {
      lappend loads $iterm
    }
  }
}

proc signal_tree {name net} {
  set buffers {}
  set loads {}
  signal_fanout $net buffers loads
  # remove_buffers with no name would strip every buffer in the design
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set top [[lindex $loads 0] getNet]
  foreach iterm $loads {
    if {[$iterm getNet] ne $top} {
      error "$name: [pin_name $iterm] is not on [$top getName] once the buffers are gone"
    }
  }
  set root [register_tree $name $loads]
  set line "$name: [llength $buffers] buffers removed, [llength $loads] loads on a tree from [$top getName]"
  puts "cts: $line"
  set summary [open [report_file cts summary.txt] a]
  puts $summary $line
  close $summary
  return $root
}

# scan_en's tree hangs from a stage beside its port, in place of the port buffer.
set scan_port [$chip findBTerm scan_en]
set root [signal_tree scan_en_tree [$scan_port getNet]]
lassign [box_microns [$scan_port getBBox]] x0 y0 x1 y1
lassign [box_microns [$chip getCoreArea]] core_x0 core_y0 core_x1 core_y1
add_buffer scan_en_port_stage [list [$root findITerm A]] \
  [list [expr {min(max(($x0 + $x1) / 2, $core_x0 + 2.0), $core_x1 - 2.0)}] \
        [expr {min(max(($y0 + $y1) / 2, $core_y0 + 2.0), $core_y1 - 2.0)}]] $trunk_cell
set reset_net [$chip findNet rst_core_n]
if {$reset_net eq "NULL" || [is_plain_buffer [[$reset_net getFirstOutput] getInst]]} {
  error "rst_core_n: no net, or a buffer drives it"
}
signal_tree rst_core_n_tree $reset_net
detailed_placement -max_displacement $max_displacement

# Repair at both corners
# Slew and load are repaired first: the scan stitching made new nets after placement's repair (run s6 had
# 5,637 slew misses, up to 4.8 ns on hops to the chain ends), and the tree moved cells.
# Hold is repaired with 0.1 ns to spare, because estimated parasitics read hold optimistically against
# the extracted layout. Setup is repaired with 0.4 ns to spare, because hold repair, legalizing and mirroring
# afterwards cost the longest CORDIC paths up to 0.3 ns. The legalizer sets every cell back to
# its row's orientation, so mirroring comes last. Slew and load keep 20% to spare, because run s9's
# extracted slews ran about 10% over these estimates, and the global route's antenna diodes come after
# (5,731 pins over 0.5 ns at ss, median 0.55). The dout1 nets are left alone, since each already ends on
# its register at the pin. No wire is left longer than 300 um: run s12's slew misses at ss sat on nets of
# 500 to 700 um between their pins, which the router laid over 1,000 to 1,900 um of met1 and met2 (about
# 2.2 ohm/um extracted at ss, where the estimate takes 0.89), and on which the antenna rounds then put up
# to 55 diodes. At 300 um such a net stays under about 0.45 ns with a 2x detour on met1 and met2. On f11's
# tree stage this adds 1,222 buffers on 1,016 nets (400 um: 476) and leaves the estimated ss slack as it is.
set protected [protect_read_data]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 300
repair_timing -setup -setup_margin 0.4 -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin 0.1
unset_dont_touch $protected
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts repaired
report_design_area
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file cts setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin fanout} -digits 3 > [report_file cts hold_$corner.txt]
}

save_stage cts
