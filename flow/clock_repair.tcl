source $::env(VGU_ROOT)/flow/clock_sinks.tcl

# TIMING WITH THE TREE
# The SDC is read again, so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(VGU_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup and hold at both corners, the SRAM inputs' 50 ps of hold among them.
repair_timing_helper
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
