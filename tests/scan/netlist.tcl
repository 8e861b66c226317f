# Netlist from a placed database

read_db $::env(SCAN_ODB)

# Leave out the tap cells, which have no logic
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL_ASAP7_75t_* [$master getName]]} { lappend taps [$master getName] }
  }
}
puts "netlist: leaving out [join $taps {, }]"

write_verilog -remove_cells $taps $::env(SCAN_NETLIST)
