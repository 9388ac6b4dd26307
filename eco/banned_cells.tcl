# Instances of each banned master in the loaded database, from the kit update's don't-use list
#   set kit_update build/kit_update; source eco/banned_cells.tcl   (leaves the count in banned_total)

if {![info exists ::kit_update]} {
  error "banned_cells: set kit_update to the kit update's output folder first"
}
set dont_use_list $::kit_update/dont_use.txt
if {![file readable $dont_use_list]} {
  error "banned_cells: no $dont_use_list, so the banned masters are unknown; run eco/kit_update.tcl first"
}
set channel [open $dont_use_list r]
set banned_masters [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $banned_masters] == 0} {
  error "banned_cells: $dont_use_list lists no cell"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "banned_cells: no design is loaded"
}
set banned_count [dict create]
foreach name $banned_masters {
  dict set banned_count $name 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned_count $name]} {
    dict incr banned_count $name
  }
}

set banned_total 0
dict for {name count} $banned_count {
  puts [format "banned %-36s %6d" $name $count]
  incr banned_total $count
}
puts [format "banned %-36s %6d" total $banned_total]
