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
source $::env(VGU_ROOT)/flow/reports.tcl
corner_reports
