# The base's floorplan as a DEF for the final revision: die, rows, tracks and pins, with the SRAMs.
read_db $::env(VGU_BASE_FLOORPLAN)
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { odb::dbNet_destroy $net }
}
if {$kept != 16} {
  utl::error FLW 970 "the base floorplan holds $kept SRAMs, not 16"
}
write_def $::env(VGU_BUILD)/base_floorplan.def
