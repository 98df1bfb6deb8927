# BAD INPUT
# A copy of a database in which one scan flop has its SE pin tied low, so that in shift mode it
# takes D and breaks its chain. The scan shift simulation must reject it.
read_db $::env(VGU_CASE_SOURCE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set name [lindex [lsort $flops] [expr {[llength $flops] / 2}]]
set flop [$block findInst $name]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie_case]
set net [odb::dbNet_create $block scan_enable_tied_case]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
puts "SE of $name tied low"
write_db $::env(VGU_CASE_DB)
