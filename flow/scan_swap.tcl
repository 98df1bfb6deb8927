# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive, flavour
# and name. SE joins scan_en, and SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The lanes' request registers drive the arbiters across the array. As SDFHx1 they drove 22 fF of
# routed wire at 219 ps of slew on the grant loop (r10), so they start at the strongest drive.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  if {[regexp {lane_issue/request_(bank|word)\\?\[} [$inst getName]]} { set drive 4 }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  utl::error FLW 921 "$left flops have no scan twin"
}
utl::info FLW 920 "$swapped flops swapped for scan flops"
