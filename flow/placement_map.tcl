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
close $out
