# BAD INPUT
# A copy of a database with every second standard cell swapped to its SLVT twin, about half of the
# cells against the limit of a quarter. The layout figures must reject it.
read_db $::env(VGU_CASE_SOURCE)
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(VGU_CASE_DB)
