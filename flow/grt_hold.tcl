# Hold repair after global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Estimate from the global routes before any edit
# The SRAM clock buffers are made ahead of the clock tree's repair
# (flow/cts_post.tcl), so every net here has its global route.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair hold alone
# The stage's combined repair fixes setup first and then leaves hold misses on
# the SRAM inputs, which a pass of its own clears.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize and route the changed nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
