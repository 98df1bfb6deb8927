# SETUP REPAIR
# Setup is repaired once with ideal clocks before legalization, so that placed timing includes sizing
# and the Vt swap.
source $::env(VGU_ROOT)/flow/grant_loop.tcl
placement_wires
estimate_parasitics -placement
grant_loop_bound

report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_checks -from $::vgu_loop_starts -to $::vgu_loop_ends -path_delay max -format end -digits 1
