set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# Pins stand three routing tracks apart, on the M5 tracks of the north and south edges and the M4
# tracks of the west edge, which share a pitch of 48 nm and an offset of 12 nm.
set ::pin_pitch 0.144

proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc place_row {names edge start} {
  set at $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "port $name not found"
    }
    set position [on_track $at]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::die_height - 0.096}]] -pin_size {0.024 0.192} }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.096] -pin_size {0.024 0.192} }
      west  { place_pin -pin_name $name -layer M4 -location [list 0.096 $position] -pin_size {0.192 0.024} }
    }
    set at [expr {$edge eq "west" ? $at - $::pin_pitch : $at + $::pin_pitch}]
  }
}

# NORTH EDGE
# One group of pins a lane, lane 0 at the west end, each centred on its eighth of the edge.
for {set lane 0} {$lane < 8} {incr lane} {
  set data_low [expr {64*$lane}]
  set index_low [expr {16*$lane}]
  set names [list "lane_write_valid\[$lane\]" "lane_write_ready\[$lane\]"]
  lappend names {*}[bus lane_write_data $data_low [expr {$data_low + 63}]]
  lappend names "lane_index_valid\[$lane\]" "lane_index_ready\[$lane\]"
  lappend names {*}[bus lane_index $index_low [expr {$index_low + 15}]]
  lappend names "lane_result_valid\[$lane\]" "lane_result_ready\[$lane\]"
  lappend names {*}[bus lane_result_data $data_low [expr {$data_low + 63}]]
  set centre [expr {$die_width * ($lane + 0.5) / 8}]
  place_row $names north [expr {$centre - $::pin_pitch * ([llength $names] - 1) / 2}]
}

# WEST EDGE
# Sequencer channel and reset, north to south, centred on the edge.
set names [list seq_valid {*}[bus seq_data 0 63] seq_ready seq_done_valid {*}[bus seq_done_data 0 15] rst_n]
place_row $names west [expr {$::die_height / 2 + $::pin_pitch * ([llength $names] - 1) / 2}]

# SOUTH EDGE
# Clocks at the south-west corner, then the scan controls and chain ends.
place_row {clk scan_clk} south 4.0
set names [list scan_mode scan_en {*}[bus scan_in 0 15] {*}[bus scan_out 0 15]]
place_row $names south 6.0

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "port [$bterm getName] has no place"
  }
}
