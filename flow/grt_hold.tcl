# SRAM clock buffers and hold repair after global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Feed each SRAM clock pin from its own buffer, two tree levels above its leaf
# On the leaf net beside the flops, the pin and its long wire made the SRAM
# clocks arrive up to 59 ps after the flops' mean at the slow corner. From two
# levels up, through one BUFx12 beside the pin, they arrived 4 to 19 ps after it
# with placement parasitics.
# Opened before any estimate, this window leaves the estimate below without most
# nets' wires, so the hold repair after it works on too fast data paths.
# Estimating first instead stops that repair with EST-0104.
global_route -start_incremental
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set source [$pin getNet]
  if {[string match macro_clock_* [$source getName]]} continue
  for {set level 0} {$level < 2} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {int($x) - 3 * [$block getDbUnitsPerMicron]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "grt_hold: [$inst getName]/clk on [$source getName] through macro_clock_buffer_$count"
  incr count
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_clock.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair hold alone
# The stage's combined repair fixes setup first and then leaves hold misses on
# the SRAM inputs, which a pass of its own clears.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
