# Start, middle and end points of the grant loop: the lanes' request registers, the bank arbiters'
# outputs, and the lanes' registers and SRAM address and enable pins that the grants reach
proc grant_loop_points {} {
  set requests [get_cells {g_lane*lane_issue/request_bank* g_lane*lane_issue/request_word*}]
  set arbiters [get_pins -of_objects [get_cells {g_bank*arbiter/*}] -filter "direction == output"]
  set lane_registers {}
  foreach pin [all_registers -data_pins] {
    if {[string match {g_lane*lane_issue/*} [get_full_name $pin]]} { lappend lane_registers $pin }
  }
  set sram_pins [get_pins {g_bank*sram/macro/addr_in* g_bank*sram/macro/ce_in}]
  list $requests $arbiters $lane_registers $sram_pins
}
