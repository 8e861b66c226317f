# B0 hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow eco_common.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  global started
  return "[expr {([clock seconds] - $started) / 60}] min"
}

# Read the sign-off extraction, one file for each corner
read_spef -corner slow $::env(B0_SPEF_SLOW)
read_spef -corner fast $::env(B0_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# Register inputs under the hold margin, with their setup slack, read before any edit
# B0's detailed routing reroutes the nets of the change and some of their
# neighbours, which moved one scan path of run 29 from above zero to -0.43 ps.
set margin $::env(B0_HOLD_MARGIN)
set setup_guard $::env(B0_HOLD_SETUP_GUARD)
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
set targets {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[dict exists $targets $name]} continue
  dict set targets $name [list $pin [get_property $end slack]]
}
set buffers {}
if {![dict size $targets]} {
  puts "b0_hold: no register input under $margin ps of hold slack, nothing to change"
} else {
  dict for {name entry} $targets {
    lassign $entry pin slack
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_guard} {
      error "b0_hold: $name misses hold by [format %.2f $slack] ps but has $setup ps of setup slack, under $setup_guard ps"
    }
    puts "b0_hold: $name at [format %.2f $slack] ps of hold slack, [format %.1f $setup] ps of setup slack"
  }

  # Put a buffer in front of each such input, beside its register
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [eco_net_shape $net]
  }
  remove_fillers
  set count 0
  dict for {name entry} $targets {
    set pin [lindex $entry 0]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    incr count
    set buffer [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::env(B0_HOLD_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name b0_hold_buffer_$count -net_name b0_hold_net_$count]
    set buffer [get_full_name $buffer]
    lappend buffers $buffer
    puts "b0_hold: $name behind $buffer ($::env(B0_HOLD_BUFFER))"
  }

  # Legalize the buffers and route the changed nets
  eco_legalize $buffers
  set touched [eco_drop_changed_wires $before]
  puts "b0_hold: [llength $touched] nets to route again: $touched"
  eco_global_route b0_hold
  puts "b0_hold: global routing done ([elapsed])"
  set touched [eco_detailed_route $touched b0_hold]
  puts "b0_hold: detailed routing done ([elapsed])"
  check_antennas -report_file $::env(REPORTS_DIR)/b0_hold_antennas.log

  # Fill and connect supplies
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# List the buffers, which the flow reads to decide whether the final database changed
set handle [open $::env(RESULTS_DIR)/b0_hold_buffers.txt w]
foreach buffer $buffers { puts $handle $buffer }
close $handle
puts "b0_hold: [llength $buffers] buffers added ([elapsed])"
