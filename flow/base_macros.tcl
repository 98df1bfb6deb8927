# MACROS FROM THE BASE
# The final revision keeps the base's SRAM places and orientations, read from its floorplan database.
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(VGU_BASE_FLOORPLAN)
set base [[$base_db getChip] getBlock]
set placed 0
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "[$base_inst getName] of the base is not in the final revision"
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo $::env(MACRO_PLACE_HALO)
  incr placed
}
if {$placed != 16} {
  utl::error FLW 972 "$placed SRAMs placed from the base, not 16"
}
utl::info FLW 973 "$placed SRAMs placed as in [file tail $::env(VGU_BASE_FLOORPLAN)]"
