# Compares the floorplan of two databases: die, core, every pin shape and every SRAM's place.
set facts {}
foreach side {base final} {
  set path $::env(VGU_COMPARE_[string toupper $side])
  if {![file exists $path]} {
    puts "COMPARE FAIL: $path not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set lines {}
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set core [$block getCoreArea]
  lappend lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

  # PINS
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge inside
        if {[$box xMin] <= [$die xMin]} { set edge west }
        if {[$box xMax] >= [$die xMax]} { set edge east }
        if {[$box yMin] <= [$die yMin]} { set edge south }
        if {[$box yMax] >= [$die yMax]} { set edge north }
        lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr pins
      }
    }
  }

  # SRAMS
  set srams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend lines "sram [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    incr srams
  }
  dict set facts $side [lsort $lines]
  dict set counts $side "$pins pin shapes, $srams SRAMs"
  puts "$side: $path, [dict get $counts $side]"
}

set base [dict get $facts base]
set final [dict get $facts final]
set differences 0
foreach line $base {
  if {[lsearch -exact -sorted $final $line] < 0} { puts "  only in base:  $line"; incr differences }
}
foreach line $final {
  if {[lsearch -exact -sorted $base $line] < 0} { puts "  only in final: $line"; incr differences }
}
if {$differences || [llength $base] < 3} {
  puts "COMPARE FAIL: $differences differences"
  exit 1
}
puts "COMPARE PASS: die, core, [dict get $counts base] identical"
