# Slack, start point and end point of a path, on one line
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  format "%9.1f  %-70s %s" [get_property $path slack] $start $end
}

# Slack totals and the count of failing endpoints, for max or min
proc slack_summary {delay} {
  report_worst_slack -$delay -digits 1
  report_tns -$delay -digits 1
  set endpoints [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts "[dict get {max setup min hold} $delay] endpoints below zero: $endpoints"
}

# The ten worst paths, one endpoint each
proc worst_paths {delay} {
  puts "\nTen worst [dict get {max setup min hold} $delay] paths (slack in ps, start point, end point)"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [path_line $path]
  }
}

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

# Each corner's worst setup and hold endpoints, then the clock skew and the worst setup and hold
# paths in full, as the global route and final stages print them
proc corner_reports {} {
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -digits 1
    report_checks -path_delay min -corner $corner -format end -digits 1
  }
  report_clock_skew -digits 1
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -digits 1
}
