# Scan replacement by odb: every flop becomes the scan flop of the same drive and outputs
#
# OpenROAD's scan_replace picks sdfrbp for dfrtp, which adds an unused Q_N and area, so the twin
# is named here instead (sky130_fd_sc_hd__dfrtp_2 becomes sky130_fd_sc_hd__sdfrtp_2). SCE goes
# to the scan enable at once, so that placement and repair see its fanout. SCD stays open until
# the chains are stitched after placement.

proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} {
    return sky130_fd_sc_hd__s$base
  }
  return ""
}

proc replace_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet $scan_enable_port]
  if {$scan_enable eq "NULL"} {
    error "scan enable net $scan_enable_port not found"
  }

  set replaced 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }

    # Connections of the old flop, by pin name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]

    foreach {pin net} $connections {
      set iterm [$scan_flop findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$twin_name has no pin $pin for [$scan_flop getName]"
      }
      $iterm connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
  }
  return $replaced
}
