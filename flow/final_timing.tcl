# TIMING BY CORNER
# The stock report reads the SPEF once for all corners, so it is read again for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "Corner $corner, extracted"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
