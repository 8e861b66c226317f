# Route again the nets that an ECO stage's router made over 1.5 times and 20 um
# longer than they were (make wire-growth), with the rest of the layout in place
#
# The nets are named in ECO_REROUTE_NETS, one a line. Their wires are
# destroyed, routed globally with the stage's capacity settings and then in
# detail, and the database is written back as 6_final.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set handle [open $::env(ECO_REROUTE_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $names]} { error "eco_reroute: no net named in $::env(ECO_REROUTE_NETS)" }
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_reroute: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_reroute: wires of [llength $names] nets destroyed: $names"

eco_global_route reroute
eco_detailed_route $names reroute
check_antennas -report_file $::env(REPORTS_DIR)/reroute_antennas.log

write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
