# BAD INPUT
# A copy of a database with every cell of the bank arbiters and lane issue windows swapped to its
# RVT twin, which slows the grant loop below its margin. The layout figures must reject it.
read_db $::env(VGU_CASE_SOURCE)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {g_bank*arbiter/*} [$inst getName]] && ![string match {g_lane*lane_issue/*} [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}R]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to RVT"
write_db $::env(VGU_CASE_DB)
