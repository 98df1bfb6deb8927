# TIMING WITH THE TREE
# The SDC is read again, so that the port budgets count from the built tree's mean arrival, once
# before the tree is finished and once after.
set ::clock_tree_built 1
source $::env(VGU_FLOW_SDC)
source $::env(VGU_ROOT)/flow/clock_sinks.tcl
source $::env(VGU_FLOW_SDC)

# SCAN CHAINS BY CLOCK NET
set ::vgu_scan_order clock
source $::env(VGU_ROOT)/flow/scan_stitch.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SCAN INPUTS
# Each scan input is driven straight from the previous flop of its chain, mostly on the same leaf
# of the tree. At the full hold margin nearly every one of them took a buffer (7,800 in r09), so
# they are repaired on their own, to the smaller margin that the later stages use.
set block [ord::get_db_block]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
set histogram [dict create]
foreach pin $scan_inputs {
  dict incr histogram [expr {min(30, max(-30, 5 * int(floor([get_property $pin slack_min] / 5.0))))}]
}
utl::info FLW 964 "hold slack of [llength $scan_inputs] scan inputs by 5 ps bin: [lsort -integer -stride 2 -index 0 $histogram]"

# GRANT LOOP BOUND
source $::env(VGU_ROOT)/flow/grant_loop.tcl
placement_wires
estimate_parasitics -placement
grant_loop_bound

# REPAIR
# Setup, and hold at both corners with the functional margin, the SRAM inputs' 50 ps among them.
# The scan inputs are left out of this pass by a hold exception, and are repaired after it to the
# smaller margin, still under the loop bound.
set_false_path -hold -to $scan_inputs
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(VGU_HOLD_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
grant_loop_release
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
