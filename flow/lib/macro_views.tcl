# Run-time copies of the SRAM views under build/, written by tclsh
#   tclsh flow/lib/macro_views.tcl OUTPUT_DIR

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Liberty
# The model's 0.04 ns max_transition on the address and control pins cannot be met at the slow corner
# by any driver (RSZ-0090 stops repair), so we drop it here and the SDC sets its own limit on them.
set liberty [slurp $kit/lib/${sram}_TT_1p8V_25C.lib]
set dropped [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $liberty "" liberty]
if {$dropped == 0} {
  error "no 0.04 ns max_transition found in the SRAM Liberty"
}
spill $out/$sram.lib $liberty

# LEF
# The LEF has no antenna values, so check_antennas cannot see long nets into the macro. Every input pin
# gets a gate area of a small inverter's input, which lets antenna repair protect those nets.
set lef [slurp $kit/lef/$sram.lef]
set tagged [regsub -all {(DIRECTION INPUT ;)} $lef "\\1\n      ANTENNAGATEAREA 0.06 ;" lef]
if {$tagged == 0} {
  error "no input pin found in the SRAM LEF"
}
spill $out/$sram.lef $lef

puts "macro views: $dropped transition limits dropped, $tagged input pins tagged"
