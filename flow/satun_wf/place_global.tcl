# Port buffers, gain buffering of the wide nets, then timing-driven global placement

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl

load_stage pdn

# The placer reads global-route layer adjustments as congestion and inflates cells, which on a
# flat block with SRAMs packed the rest to 95%, so they are set only for routing. Routability mode
# stays off for the same reason.
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The timing-driven passes repair every net, and on scan_en (6,937 flops) and the resets they spent
# over ten minutes re-estimating one Steiner tree after each buffer. Gain buffering builds those
# trees before placement, after which each pass takes about five minutes.
repair_design -pre_placement -buffer_gain 4.0

# Hidden rows
# The rows over the write channels and the outer strips are taken away while the cells spread and put
# back after, so the placer leaves them empty and later buffers may still stand there.
set hidden_rows {}
foreach row [[ord::get_db_block] getRows] {
  if {[string match *_hidden [$row getName]]} {
    lappend hidden_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "place_global: [llength $hidden_rows] rows hidden"

# Register file spot
# The register file's 512 basis-coefficient flops fan out to the projector's and the reconstructor's
# multiplexers and to the register bus's read multiplexer, whose NAND and NOR gates the placer packs
# beside the south register-bus pins as densely as the logic around it (60 to 75% of each 25 um square).
# On f20 the detailed route still had 425 markers after 16 iterations (196 minutes), every one of them
# in x 835 to 1013 um, y 80 to 190 um: met1 shorts and spacing between coefficient nets, the
# multiplexers' inner nets and their buffers. The placer ignores padding by instance (trial t24), and it
# counts a partial blockage into every fence's free area (trial t25: the capture fences' target density
# fell below zero and the placement diverged). So the register file's x0 and x1 gates take their x2
# twin's footprint, about 1.7 times as wide, while the cells spread, and their own after.
set inflated {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match u_regs.* [$inst getName]] || [regexp {__(e|s)?(df|dl)} [$master getName]]} {
    continue
  }
  if {[regexp {^(.*)_[01]$} [$master getName] -> base]} {
    set twin [[ord::get_db] findMaster ${base}_2]
    if {$twin ne "NULL" && [$twin getWidth] > [$master getWidth] && [$inst swapMaster $twin]} {
      lappend inflated [list $inst $master]
    }
  }
}
if {[llength $inflated] == 0} {
  error "place_global: no register file gate inflated"
}
puts "place_global: [llength $inflated] register file gates placed at their x2 footprint"

# Synthesis orders the netlist differently from run to run, and on one such netlist the placer
# diverged (GPL-0307) where the netlist of run f9 placed. The message asks for a smaller maximum
# phi coefficient, so the placement runs once more with it (1.03 against the default 1.05).
if {[catch {global_placement -density $place_density -timing_driven} message]} {
  if {![string match *GPL-0307* $message]} {
    error $message
  }
  puts "WARNING place_global: $message; placing again with -max_phi_coef 1.03"
  set summary [open [report_file place_global retry.txt] w]
  puts $summary "GPL-0307 on the first placement, placed again with -max_phi_coef 1.03"
  close $summary
  global_placement -density $place_density -timing_driven -max_phi_coef 1.03
}

foreach pair $inflated {
  lassign $pair inst master
  if {![$inst swapMaster $master]} {
    error "place_global: [$inst getName] not restored to [$master getName]"
  }
}

foreach saved $hidden_rows {
  lassign $saved name site x y orient count pitch
  odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient HORIZONTAL $count $pitch
}

estimate_parasitics -placement
report_worst_slack -max > [report_file place_global worst_slack.txt]
puts [exec cat [report_file place_global worst_slack.txt]]

save_stage place_global
