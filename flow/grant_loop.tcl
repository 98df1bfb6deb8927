# GRANT LOOP BOUND
# The final revision adds about 110 ps to the grant loop, so while setup and hold are repaired the
# loop, from the lanes' request registers to the lanes' registers and the SRAM address and enable
# pins, is held to VGU_GRANT_MARGIN less than the clock allows. Hold repair then keeps its buffers off
# the loop, because it never spends setup slack that the bound does not leave. The bound lives only in
# the session that sets it.
proc grant_loop_bound {} {
  set ::vgu_loop_starts [get_cells {g_lane*lane_issue/request_bank* g_lane*lane_issue/request_word*}]
  set ::vgu_loop_ends [get_pins {g_bank*sram/macro/addr_in* g_bank*sram/macro/ce_in}]
  foreach pin [all_registers -data_pins] {
    if {[string match {g_lane*lane_issue/*} [get_full_name $pin]]} { lappend ::vgu_loop_ends $pin }
  }
  set period [get_property [get_clocks clk] period]
  set setup_uncertainty 27
  set_max_delay [expr {$period - $setup_uncertainty - $::env(VGU_GRANT_MARGIN)}] \
    -from $::vgu_loop_starts -to $::vgu_loop_ends
}

proc grant_loop_release {} {
  unset_path_exceptions -from $::vgu_loop_starts -to $::vgu_loop_ends
}

# SIGNAL WIRES
# Placement estimates undercount the routed wire of the loop's nets: on r10 the extracted wire
# capacitance of the request nets was 1.22 times the placement estimate in total (global route: 1.05
# against the extraction). Repair before global routing works on wires scaled by that factor.
proc placement_wires {} {
  set scale $::env(VGU_PLACE_WIRE_SCALE)
  set_wire_rc -signal -resistance [expr {3.23151e-02 * $scale}] -capacitance [expr {1.73323e-01 * $scale}]
}
