# Yosys synthesis of Satun-WF onto sky130_fd_sc_hd
#   yosys -c flow/synth.tcl, with FLOW_TOP, FLOW_RTL, FLOW_VIEWS and FLOW_OUT in the environment

yosys -import

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $out

# Mapping corner
# We map at ss_100C_1v60 because that is where the clock is closed. ABC's delay target then is the
# real period, and the slow corner's steeper load and slew dependence steers its choices.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# Cells that never map
# Enable flops are left out because their scan twin (sedfxtp) costs 0.39 ns a path against 0.18 ns
# for a mux in front of sdfxtp.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Kit cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Hierarchy
# Every unit keeps its own module, so that area is reported by unit and cells carry the unit's
# instance name into placement. The wrappers are too small to matter and are flattened.
synth -top $top -run :fine
foreach module [tee -q -s result.string select -list-mod wf_*] {
  if {[regexp {^\\?wf_(sram|sync|reset_sync|clock_gate)} $module]} {
    continue
  }
  select -module $module
  setattr -mod -set keep_hierarchy 1
  select -clear
}

# Multipliers are Booth-encoded with a carry-save tree.
synth -flatten -top $top -booth -run coarse:fine

# Fine mapping
# Carry chains go to Kogge-Stone trees, and ABC is left for later so that it maps gates, not
# its own earlier netlist.
synth -top $top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Full adders
# Carry-save trees and accumulators go to the kit's fa and ha cells, which roughly halves the cell
# count of the multiply units against a gate-level map and keeps the block under its cell ceiling.
# The vectoring CORDIC is left out, because extract_fa turned its 18-bit iteration adders into
# ripple chains (18.2 ns against 7.9 ns from register to register at the slow corner).
set adder_modules [lsearch -all -inline -not [tee -q -s result.string select -list-mod *] *cordic*]
if {[llength $adder_modules] > 0} {
  extract_fa {*}$adder_modules
}
techmap -map $platform/cells_adders_hd.v
techmap
opt -fast -purge

techmap -map $platform/cells_latch_hd.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping
# The stock area script is used because it maps for delay under a target; the target leaves the
# setup uncertainty and an allowance for wires out of the 13.333 ns period.
set abc_constraints $out/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args \
  -constr $abc_constraints -D $::env(FLOW_ABC_DELAY_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Reports by unit
tee -o $out/check.txt check
tee -o $out/stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped

# Unit of each instance at the top, for the region budget and the placed reports
set channel [open $out/units.txt w]
foreach module [tee -q -s result.string select -list-mod wf_*] {
  foreach cell [tee -q -s result.string select -list $top/t:$module] {
    puts $channel "[string range $cell [string length $top/] end] $module"
  }
}
close $channel

# Flat netlist
# Cells take their unit's instance name as a prefix (u_hold.raw...), which the constraints and the
# crossing list match. Unnamed cells get names inside their unit first, because flatten would
# otherwise leave them unnumbered at the top and the region reports could not place them.
# Order
# ABC's re-integration and the passes after it leave wires and cells in another order at each run,
# and rename -enumerate numbers them in that order. Sorting the design by name first gives the same
# netlist at every run (three runs, one checksum), so that a clean rebuild repeats placement.
write_rtlil -sort /dev/null
foreach module [tee -q -s result.string select -list-mod wf_*] {
  yosys rename -enumerate $module
}
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
write_rtlil -sort /dev/null
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
