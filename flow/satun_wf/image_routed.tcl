# Layout picture of the routed block, run under openroad -gui with an offscreen display

source flow/lib/setup.tcl

read_db [stage_path finish]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
save_image -resolution 3.0 -area [list $x0 $y0 $x1 $y1] [report_file finish layout.png]
exit
