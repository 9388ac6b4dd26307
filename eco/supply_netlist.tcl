# Final netlist with supply pins, from the finish stage's database

source flow/lib/setup.tcl

read_db [stage_path finish]
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/finish/$block.supplies.v
exit
