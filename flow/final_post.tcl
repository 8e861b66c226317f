# Final slack with the extracted parasitics read for each corner
# The stock final report reads the parasitics once, for all corners together,
# which leaves hold at the fast corner a few picoseconds off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
