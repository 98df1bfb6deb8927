# DATABASE
# VGU_CHECK_DB names another database than the flow's placed one.
if {[info exists ::env(VGU_CHECK_DB)] && $::env(VGU_CHECK_DB) ne ""} {
  set database $::env(VGU_CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc figure {name value wanted pass} {
  puts [format "%-34s %-28s %-30s %s" $name $value $wanted [expr {$pass ? "ok" : "MISS"}]]
  if {!$pass} { incr ::misses }
}

puts "Floorplan check of $database"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set low $::env(VGU_CHECK_UTIL_LOW)
set high $::env(VGU_CHECK_UTIL_HIGH)
figure "core" [format "%.3f x %.3f um" [um [$core dx]] [um [$core dy]]] "" 1
figure "die aspect ratio" [format "%.3f" [expr {double([$die dx]) / [$die dy]}]] "1.8 +- 0.02" [expr {abs(double([$die dx]) / [$die dy] - 1.8) <= 0.02}]
figure "cell and tap area" [format "%.1f um2" $cell_area] "" 1
figure "utilization" [format "%.1f %%" $utilization] "$low to $high %" [expr {$utilization >= $low && $utilization <= $high}]
figure "SLVT share of cells" [format "%.1f %% of %d" [expr {100.0 * $slvt / $cells}] $cells] "at most 25 %" [expr {$slvt <= 0.25 * $cells}]

# SRAM ARRAY
set width 16.72
set height 21.6
set channel $::env(VGU_SRAM_CHANNEL)
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set name [$inst getName]
  regexp {(\d+)\D*$} [string range $name 0 [string last / $name]] -> bank
  dict set banks $bank $inst
}
figure "SRAMs" [dict size $banks] 16 [expr {[dict size $banks] == 16}]
set west [expr {[um [$core xMax]] - 4 * (2 * $width + $channel)}]
set placed 0
set wrong {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set column [expr {$bank % 8}]
  set x [expr {$west + ($column / 2) * (2 * $width + $channel) + ($column % 2) * ($width + $channel)}]
  set y [expr {[um [$core yMin]] + ($bank < 8 ? $height + $::env(VGU_SRAM_ROW_GAP) : 0)}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  set ok [expr {abs([um [$box xMin]] - $x) < 0.06 && abs([um [$box yMin]] - $y) < 0.001 && [$inst getOrient] eq $orient
                && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  if {$ok} { incr placed } else { lappend wrong "bank $bank at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]" }
}
figure "SRAMs at their planned places" $placed 16 [expr {$placed == 16}]
foreach line $wrong { puts "  $line" }
figure "west strip" [format "%.2f um" [expr {$west - [um [$core xMin]]}]] "at least 30 um" [expr {$west - [um [$core xMin]] >= 30}]

set gaps {}
foreach row {0 8} {
  for {set column 0} {$column < 7} {incr column} {
    set left [[dict get $banks [expr {$row + $column}]] getBBox]
    set right [[dict get $banks [expr {$row + $column + 1}]] getBBox]
    lappend gaps [format %.3f [um [expr {[$right xMin] - [$left xMax]}]]]
  }
}
set planned [lrepeat 2 [format %.3f $channel] 0.000 [format %.3f $channel] 0.000 [format %.3f $channel] 0.000 [format %.3f $channel]]
figure "column gaps, north row" [join [lrange $gaps 0 6] " "] "" [expr {[lrange $gaps 0 6] eq [lrange [join $planned] 0 6]}]
figure "column gaps, south row" [join [lrange $gaps 7 13] " "] "channel, 0, channel ..." [expr {[lrange $gaps 7 13] eq [lrange [join $planned] 7 13]}]

# KEEP-OUTS
# No row may reach into an SRAM's halo.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [dict values $banks] {
    set keep [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
figure "rows inside SRAM halos" $intruders 0 [expr {$intruders == 0}]
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro [dict values $banks] {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr cells_in
    }
  }
}
figure "cells inside SRAM halos" $cells_in 0 [expr {$cells_in == 0}]

# PINS
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  return [$bterm getBBox]
}
set lane_names {lane_write_valid lane_write_ready lane_index_valid lane_index_ready lane_result_valid lane_result_ready}
set off_edge 0
set previous_east -1
set order_ok 1
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  foreach name $lane_names { lappend names "$name\[$lane\]" }
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "lane_write_data\[$bit\]" "lane_result_data\[$bit\]"
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend names "lane_index\[$bit\]"
  }
  set west_end Inf
  set east_end -1
  foreach name $names {
    set box [port_box $name]
    if {[$box yMax] != [$die yMax]} { incr off_edge }
    set west_end [expr {min($west_end, [$box xMin])}]
    set east_end [expr {max($east_end, [$box xMax])}]
  }
  if {$west_end <= $previous_east} { set order_ok 0 }
  set previous_east $east_end
  puts [format "  lane %d pins from x = %.2f to %.2f um" $lane [um $west_end] [um $east_end]]
}
figure "lane pins off the north edge" $off_edge 0 [expr {$off_edge == 0}]
figure "lanes in order, west to east" [expr {$order_ok ? "yes" : "no"}] "yes" $order_ok

set names {seq_valid seq_ready seq_done_valid rst_n}
for {set bit 0} {$bit < 64} {incr bit} { lappend names "seq_data\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend names "seq_done_data\[$bit\]" }
set off_edge 0
foreach name $names {
  if {[[port_box $name] xMin] != [$die xMin]} { incr off_edge }
}
figure "sequencer pins off the west edge" $off_edge 0 [expr {$off_edge == 0}]

set names {clk scan_clk scan_mode scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
set off_edge 0
set clock_first 1
set clock_x [[port_box clk] xMin]
foreach name $names {
  set box [port_box $name]
  if {[$box yMin] != [$die yMin] || [um [$box xMax]] > $west} { incr off_edge }
  if {$name ne "clk" && [$box xMin] <= $clock_x} { set clock_first 0 }
}
figure "scan and clock pins off the south-west" $off_edge 0 [expr {$off_edge == 0}]
figure "clk at the south-west corner" [format "x = %.2f um" [um $clock_x]] "west of every south pin" $clock_first

# SCAN CHAINS
# Each chain is traced from scan_in through SI pins, across repair buffers and inverters.
proc next_links {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_links [$out getNet]] }
      }
    }
  }
  return $found
}

set chains $::env(VGU_SCAN_CHAINS)
set lengths {}
set on_chain 0
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set links [expr {$net eq "NULL" ? {} : [next_links $net]}]
    if {[llength $links] != 1} { lappend broken "chain $chain after $length flops"; break }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $item" }
      break
    }
    incr length
    set net [[$item findITerm QN] getNet]
    if {$length > 100000} { lappend broken "chain $chain loops"; break }
  }
  lappend lengths $length
  incr on_chain $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
figure "scan chains" [llength $lengths] $chains [expr {[llength $lengths] == $chains && ![llength $broken]}]
foreach line $broken { puts "  $line" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
figure "chain lengths" "$shortest to $longest" "within one flop" [expr {$longest - $shortest <= 1}]
figure "scan flops on chains" "$on_chain of $flops" "all" [expr {$on_chain == $flops && $flops > 0}]
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
figure "flops without scan" $plain 0 [expr {$plain == 0}]

# ROUTING LAYERS
figure "MAX_ROUTING_LAYER" $::env(MAX_ROUTING_LAYER) M7 [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}]
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
figure "signal pins above M7" $high_pins 0 [expr {$high_pins == 0}]

if {$misses} {
  utl::error FLW 968 "$misses floorplan figures missed"
}
puts "Floorplan check passed"
