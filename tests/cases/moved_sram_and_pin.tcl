# One SRAM moved by 1 um and one pin by one track, written elsewhere: a bad input for the revision compare.
read_db $::env(VGU_CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dbu}] $y
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] by 1 um"
  break
}

set bterm [$block findBTerm seq_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set shift [$layer getPitch]
  set rect [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$rect
  puts "moved pin seq_valid by [expr {$shift / double($dbu)}] um"
}
write_db $::env(VGU_CASE_DB)
