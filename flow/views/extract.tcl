# Parasitics of one corner, extracted from the routed wires

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)

# The rules hold no via resistance and neither does the technology LEF, so the cuts get the values that
# the sign-off command sets.
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES_FILE)

set spef $::env(VIEWS_SPEF_OUT)
write_spef $spef.tmp

# Every routed signal net must be in the SPEF
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set channel [open $spef.tmp r]
set written 0
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr written
  }
}
close $channel
if {$written != $routed} {
  error "extract: $written nets in the SPEF against $routed routed nets in the database"
}
file rename -force $spef.tmp $spef
puts "extract: $written nets, every routed net"
