# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# Read the sign-off extraction for each corner
# Extraction in this session would rewrite the routed wires that it measures
# (OpenROAD issue 11471), and this session writes the database.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each net's pins and places before the repair
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [eco_net_shape $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup, then hold
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize only new and resized cells
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend free $name
  }
}
puts "eco_timing: [llength $free] cells new or resized"
eco_legalize $free

# Drop the wires of every net whose pins changed or moved
set changed [eco_drop_changed_wires $before]
puts "eco_timing: [llength $changed] nets to route again"

# Guides for the changed nets from a whole global route with the flow's own
# layers, capacity reductions and arguments
# An incremental global route in this session, started before repair, detoured
# the rerouted nets: 62 grew over 1.5 times and 20 um longer in run 19, two of
# them on its worst path (76 to 197 um and 132 to 232 um), and setup fell from
# -91.7 to -314.4 ps. This route left 33 such nets in run 20. The detailed
# router then routes only the nets without wires, around the others.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
detailed_route {*}$route_args

# The rerouted nets that grew are listed by make wire-growth, since dbWire's
# path length is not readable in Tcl (getLength gives a pointer, and length
# counts encoding entries).

# Repair antennas on the rerouted nets
# Each repair adds diodes, whose pins need another detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
