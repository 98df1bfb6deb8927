# SETUP REPAIR
# Setup is repaired once with ideal clocks before legalization, so that placed timing includes sizing
# and the Vt swap. The final revision adds about 110 ps to the grant loop, so for this repair the
# loop, from the lanes' request registers to the lanes' registers and the SRAM address and enable
# pins, is held to VGU_GRANT_MARGIN less than the clock allows. The bound lives only in this session.
estimate_parasitics -placement

set requests [get_cells {g_lane*lane_issue/request_bank*}]
set loop_ends [get_pins {g_bank*sram/macro/addr_in* g_bank*sram/macro/ce_in}]
foreach pin [all_registers -data_pins] {
  if {[string match {g_lane*lane_issue/*} [get_full_name $pin]]} { lappend loop_ends $pin }
}
set period [get_property [get_clocks clk] period]
set setup_uncertainty 27
set_max_delay [expr {$period - $setup_uncertainty - $::env(VGU_GRANT_MARGIN)}] -from $requests -to $loop_ends

report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_checks -from $requests -to $loop_ends -path_delay max -format end -digits 1
