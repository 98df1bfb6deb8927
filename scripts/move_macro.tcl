# Moves one SRAM by 1 um and writes the database elsewhere, as a bad input for the floorplan check.
read_db $::env(VGU_CHECK_SOURCE)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [regexp {bank\\?\[5\\?\]} [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no SRAM of bank 5 found"
}
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + [$block getDbUnitsPerMicron]}] [lindex $location 1]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] by 1 um"
write_db $::env(VGU_CHECK_DB)
