# GRANT LOOP BOUND
grant_loop_release

# SUPPLIES
# Buffers that repair added during global routing have no supply nets until they are connected here.
global_connect

# TIMING AT GLOBAL ROUTE
# Both corners, with global-route parasitics, after the flow's repairs.
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
