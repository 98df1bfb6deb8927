read_db $::env(VGU_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(VGU_MAP_TSV) w]
set die [$block getDieArea]
puts $out "die\t0\t0\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(?:g_\w+\\\[\d+\\\]\.)?(\w+)/} $name -> unit]} {
  } else {
    set unit top
  }
  # With VGU_MAP_BY at lane, a lane's issue window, reorder buffer and write queue share one unit.
  if {[info exists ::env(VGU_MAP_BY)] && $::env(VGU_MAP_BY) eq "lane" && [regexp {^g_(?:lane|write)\\\[(\d)\\\]} $name -> lane]} {
    set unit lane$lane
  }
  set box [$inst getBBox]
  puts $out "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# CLOCK TRUNK
# From the clock mux through the trunk buffers to the first buffers of the tree, as L-shaped bars of
# 1 um.
set half [expr {$dbu / 2}]
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![string match *clock_trunk_* [$inst getName]]} continue
  lappend trunk_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}
foreach net [lsort -unique $trunk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 20} continue
  lassign [$driver getAvgXY] found x0 y0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x1 y1
    puts $out "trunk\t[expr {min($x0, $x1) - $half}]\t[expr {$y0 - $half}]\t[expr {max($x0, $x1) + $half}]\t[expr {$y0 + $half}]"
    puts $out "trunk\t[expr {$x1 - $half}]\t[expr {min($y0, $y1) - $half}]\t[expr {$x1 + $half}]\t[expr {max($y0, $y1) + $half}]"
  }
}
close $out
