# TIMING BY CORNER
# The stock report reads the SPEF once for all corners, so it is read again for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(VGU_ROOT)/flow/reports.tcl
corner_reports
