# B0 detailed routing and fill

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow eco_common.tcl]
load_design 6_0_grt.odb 6_0_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  global started
  return "[expr {([clock seconds] - $started) / 60}] min"
}

# Wait for memory for the router, and stop if it doesn't come
# The router needs about 30 GB on this block, whatever the size of the change,
# and the machine may be shared with other flow runs. It waits up to
# B0_ROUTE_WAIT_MIN minutes (60 by default) for B0_ROUTE_MIN_GB (30).
proc available_gb {} {
  set available 0
  set meminfo [open /proc/meminfo]
  foreach line [split [read $meminfo] "\n"] {
    if {[regexp {^MemAvailable:\s+(\d+)} $line -> kilobytes]} { set available [expr {$kilobytes / 1048576}] }
  }
  close $meminfo
  return $available
}
set needed [expr {[info exists ::env(B0_ROUTE_MIN_GB)] ? $::env(B0_ROUTE_MIN_GB) : 30}]
set patience [expr {[info exists ::env(B0_ROUTE_WAIT_MIN)] ? $::env(B0_ROUTE_WAIT_MIN) : 60}]
set waited 0
while {[set available [available_gb]] < $needed} {
  if {$waited >= $patience * 60} {
    error "b0_route: $available GB available after $patience min, $needed GB needed: detailed routing not started"
  }
  if {$waited == 0} { puts "b0_route: $available GB available, waiting for $needed GB" }
  after 30000
  incr waited 30
}
puts "b0_route: $available GB available, starting detailed routing"

# Read the nets that the patch changed
set handle [open $::env(RESULTS_DIR)/6_0_touched.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# Guides for the touched nets from a global route with the flow's own layers,
# capacity reductions and arguments, as in the timing ECO
# On a database whose other nets are routed it routes only the nets without
# wires. The layout ECO's incremental routes serve its timing only: in the
# timing ECO of run 19, such routes left 62 rerouted nets over 1.5 times and
# 20 um longer, and this route 33 in run 20.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_route.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
puts "b0_route: global routing done ([elapsed])"

# Detailed routing of the nets without wires (flow/eco_common.tcl), which
# stops this session on DRT-1231 so that make runs it again in a new one
set touched [eco_detailed_route $touched b0]
puts "b0_route: detailed routing done ([elapsed])"
check_antennas -report_file $::env(REPORTS_DIR)/b0_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Count the change against the start database
set start_cells {}
set start_wires {}
set handle [open $::env(RESULTS_DIR)/6_0_start.dump]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell { dict set start_cells [lindex $fields 1] [lrange $fields 2 end] }
    net { dict set start_wires [lindex $fields 1] [lindex $fields 2] }
  }
}
close $handle
set added 0
set flops_added 0
set moved 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_cells $name]} {
    incr added
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master]} { incr flops_added }
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master x y
  if {$start_master ne $master} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
set removed [expr {[dict size $start_cells] - [dict size $kept]}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [eco_wire_size $net]} { incr rerouted }
}
puts "b0_route: cells added $added, removed $removed, resized $resized, moved $moved, flops added $flops_added"
puts "b0_route: nets rerouted $rerouted, [llength $touched] of them with their wires destroyed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "b0_route: done ([elapsed])"
