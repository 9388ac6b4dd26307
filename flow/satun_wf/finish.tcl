# Filler, supply connections, final database, DEF and netlist, and the GDS streamed by KLayout

source flow/lib/setup.tcl

load_stage route_eco

# Filler
# Decap is not placed here, because cells added after routing can break spacing to the wires.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Final views
save_stage finish
set folder $build/finish
write_def $folder/$block.def
write_verilog -remove_cells $fill_cells $folder/$block.v

# KLayout technology
# The platform's .lyt names merged.lef relative to the DEF's folder, and a DEF streamed from anywhere else
# loses its vias with only a warning, so a run-time copy names every LEF by its full path.
set channel [open $platform/sky130hd.lyt r]
set technology [read $channel]
close $channel
set lef_files ""
foreach lef [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
    $sram_views/$sram_master.lef] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology] != 1} {
  error "finish: no lef-files entry in $platform/sky130hd.lyt"
}
set channel [open $folder/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# GDS
# Streamed under another name and renamed only once the check below passes.
set cell_gds [list $platform/gds/sky130_fd_sc_hd.gds \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds]
set unchecked $folder/${block}_unchecked.gds
file delete $folder/$block.gds $unchecked
if {[catch {exec klayout -zz -rd design_name=$block -rd in_def=$folder/$block.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$unchecked \
    -rd tech_file=$folder/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $folder/klayout.log}]} {
  puts [exec tail -20 $folder/klayout.log]
  error "finish: def2stream failed, see $folder/klayout.log"
}

# GDS check
# Every port needs its label, every macro master in the block its layout, and every cut layer exactly
# the database's cuts, signal and supply wires together.
set channel [open $folder/ports.txt w]
foreach port [[ord::get_db_block] getBTerms] {
  puts $channel [$port getName]
}
close $channel

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set check_flags {}
foreach master [lsort -unique $macro_masters] {
  lappend check_flags --macro $master
}

# Cuts of each via, counted once a via definition
proc via_cuts {via} {
  if {![dict exists $::via_cuts $via]} {
    set cuts [dict create]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict incr cuts [$layer getName]
      }
    }
    dict set ::via_cuts $via $cuts
  }
  return [dict get $::via_cuts $via]
}
set via_cuts [dict create]
set cut_counts [dict create]
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        dict for {layer count} [via_cuts $via] {
          dict incr cut_counts $layer $count
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set via NULL
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    }
    if {$via ne "NULL"} {
      dict for {layer count} [via_cuts $via] {
        dict incr cut_counts $layer $count
      }
    }
  }
}
lappend check_flags --cuts
dict for {layer count} $cut_counts {
  lappend check_flags $layer=$count
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set status [catch {exec $python flow/checks/gds.py --gds $unchecked --top $block --ports $folder/ports.txt \
  {*}$check_flags > $folder/gds_check.txt 2>@1}]
puts [exec cat $folder/gds_check.txt]
if {$status} {
  error "finish: GDS check failed, see $folder/gds_check.txt"
}
file rename -force $unchecked $folder/$block.gds

exit
