# SCAN CHAINS
# The scan flops are cut into balanced chains along a serpentine through the placement: bands of
# 10.8 um from south to north, west to east in even bands and back in odd ones. Chain c runs from
# scan_in[c] to scan_out[c], whose tie in the RTL is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(VGU_SCAN_CHAINS)
set band [expr {round(10.8 * $dbu)}]

set ranked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "$count scan flops for $chains chains"
}

proc output_net {flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $term connect $net
  }
  return $net
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "port $name not found"
  }
  return $bterm
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Chain input
  set bterm [port "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set previous $net
  foreach flop $members {
    set term [$flop findITerm SI]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $previous
    set previous [output_net $flop]
  }

  # Chain output, in place of the tie
  set bterm [port "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set terms [$old getITerms]
    if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $terms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
}
utl::info FLW 930 "$count scan flops stitched into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
