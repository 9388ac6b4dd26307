# Kit, corners and stage handling shared by every OpenROAD stage

set_thread_count $::env(FLOW_THREADS)

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_views $build/views

set corners {ss_100C_1v60 ff_n40C_1v95}
set slow_corner ss_100C_1v60

proc read_layout_views {} {
  read_lef $::platform/lef/sky130_fd_sc_hd.tlef
  read_lef $::platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::sram_views/$::sram_master.lef
}

# The SRAM has a typical view only, so both corners read it and the derates below widen it
proc read_timing_views {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::cell_kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::sram_views/$::sram_master.lib
  }
}

# Cells that repair and the tree builder never add: probes and the low-power flavours, as in the
# platform, and the clkdlybuf4s delay buffers, which the kit update bans and which buffer_ports
# would otherwise put at every port
set dont_use_cells {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkdlybuf4s*
}

# Constraints and margins
# The SDC is the constraints owner's; the OCV derates, the SRAM's wider derate and the setup
# uncertainty are applied again here so that placement sees them whichever SDC is read.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set sram_cells [get_lib_cells */$::sram_master]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
  set_clock_uncertainty -setup 0.4 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  source $::platform/setRC.tcl
}

proc stage_path {stage} {
  return $::build/$stage/$::block.odb
}

proc load_stage {stage} {
  read_db [stage_path $stage]
  read_timing_views
  set_dont_use $::dont_use_cells
  read_constraints
}

# Written under a temporary name and renamed, so that a failed stage leaves no database behind
proc save_stage {stage} {
  set path [stage_path $stage]
  file mkdir [file dirname $path]
  write_db $path.tmp
  file rename -force $path.tmp $path
}

proc report_file {stage name} {
  set folder $::build/$stage/reports
  file mkdir $folder
  return $folder/$name
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Logic cells: standard cells other than taps, fill and spacers
proc is_logic_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

proc cell_area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_cell $inst]} {
      set area [expr {$area + [cell_area_of $inst]}]
    }
  }
  return $area
}
