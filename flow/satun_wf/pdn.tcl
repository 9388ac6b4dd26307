# Power grid: met1 rails, met4 up, met5 across, SRAM rings joined from met5, supply pins on the
# west and east ends of the met5 straps

source flow/lib/setup.tcl
source flow/satun_wf/config.tcl
source flow/satun_wf/regions.tcl

read_db [stage_path floorplan]
set chip [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# A met4 pair (VDD, then VSS 4 um to its east) stands in the middle of the west strip and another in
# the middle of the east strip, so the pitch is that distance divided into steps near 90 um, on the
# site grid.
set regions [stack_regions]
lassign [box_microns [$chip getCoreArea]] core_x0 core_y0 core_x1 core_y1
set pair_width [expr {2 * $met4_width + $met4_pair_spacing}]
lassign [dict get $regions west_strip] x0 - x1 -
set west_centre [expr {($x0 + $x1) / 2}]
lassign [dict get $regions east_strip] x0 - x1 -
set east_centre [expr {($x0 + $x1) / 2}]
set steps [expr {max(1, round(($east_centre - $west_centre) / 90.0))}]
set met4_pitch [expr {floor(($east_centre - $west_centre) / $steps / 0.46) * 0.46}]
set met4_offset [expr {$west_centre - $pair_width / 2 - $core_x0}]
puts [format "pdn: met4 pairs every %.2f um from %.2f um" $met4_pitch [expr {$core_x0 + $met4_offset}]]

# met5 straps, VDD and VSS alternating every half pitch, stand as far as they can from every
# horizontal SRAM edge. The VSS strap of run r2 lay across row B's bottom edge: the met4 straps of
# the read gap ended under it with no via (PDN-0110), and their stubs shorted eight signal wires
# that the detailed router never cleared.
set half_pitch [expr {$met5_pitch / 2}]
set edges {}
foreach inst [srams_by_bank] {
  lassign [box_microns [$inst getBBox]] - y0 - y1
  lappend edges [expr {$y0 - $core_y0}] [expr {$y1 - $core_y0}]
}
set met5_offset 0.0
set met5_clearance -1.0
for {set step 0} {$step * 0.04 < $half_pitch} {incr step} {
  set centre [expr {$step * 0.04}]
  set clearance inf
  foreach edge $edges {
    set distance [expr {fmod($edge - $centre, $half_pitch)}]
    if {$distance < 0} {
      set distance [expr {$distance + $half_pitch}]
    }
    set distance [expr {min($distance, $half_pitch - $distance) - $met5_width / 2}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $met5_clearance} {
    set met5_clearance $clearance
    set met5_offset $centre
  }
}
puts [format "pdn: met5 straps every %.2f um from %.2f um, %.2f um or more from an SRAM edge" \
  $half_pitch [expr {$core_y0 + $met5_offset}] $met5_clearance]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_pair_spacing \
  -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The met5 straps cross every SRAM and land on its met4 ring, which feeds the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply pins
# The chip feeds the block at both ends of each met5 strap, so each end gets a pin as long as
# the strap is wide, on the die edge. Pins over the whole strap would feed the grid everywhere
# and hide the drop.
lassign [box_microns [$chip getDieArea]] die_x0 die_y0 die_x1 die_y1
set met5 [[[ord::get_db] getTech] findLayer met5]
set pins 0
foreach net_name {VDD VSS} {
  set net [$chip findNet $net_name]
  set bterm [$chip findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
        continue
      }
      lassign [box_microns $wire] x0 y0 x1 y1
      foreach {edge inner} [list $die_x0 [expr {$die_x0 + $met5_width}] $die_x1 [expr {$die_x1 - $met5_width}]] {
        if {abs($x0 - $edge) > 0.01 && abs($x1 - $edge) > 0.01} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [dbu [expr {min($edge, $inner)}]] [dbu $y0] \
          [dbu [expr {max($edge, $inner)}]] [dbu $y1]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
}
puts "pdn: $pins supply pins on the west and east ends of the met5 straps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
