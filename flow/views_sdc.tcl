# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
if {![file exists $sdc]} { error "views: no constraints for $mode at $sdc" }

# Load the final layout and its parasitics at every corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the mode as sign-off reads it
# The flow leaves scan_en and test_mode free, which the mode's own file then
# holds by case analysis. With the tree marked as built, the port budgets take a
# register at the mean clock arrival as their reference pin.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
log_cmd read_sdc $sdc

# Report the mode's worst slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Write the constraints with every budget resolved
# The written file names each reference register directly, so it loads without
# the sign-off command's sdc.tcl, but only on the netlist it was written from.
set out $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $out
puts "views: $mode constraints written to $out"
