# Netlist to database, with every flop swapped for its scan twin

source flow/lib/setup.tcl
source flow/scan_replace.tcl

read_layout_views
read_timing_views
read_verilog $build/synth/$block.v
link_design $block

set replaced [replace_scan_flops scan_en]
puts "scan: $replaced flops replaced"

puts [format "scan: %d instances, standard-cell area %.0f um2" \
  [llength [[ord::get_db_block] getInsts]] [logic_cell_area]]

save_stage scan
