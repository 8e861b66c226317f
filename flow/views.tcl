# Hand-off timing view of rru at one corner, and its abstract LEF
# Run once for each corner, each in a session of its own: with both corners
# loaded, the fast view takes the slow corner's clock-to-output delays.

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "views: one corner a session, not '$corner'" }

# The final constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, which
# would make hold at the top read about 25 ps better than flat timing.
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set out [open $::env(RESULTS_DIR)/6_final_views.sdc w]
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} { incr dropped; continue }
  puts $out $line
}
close $out
puts "views: $dropped set_driving_cell commands left out"

load_design 6_final.odb 6_final_views.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# The model includes the source latency, which is the top's to give
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
