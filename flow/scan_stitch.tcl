# SCAN CHAINS
# The scan flops are cut into balanced chains, chain c from scan_in[c] to scan_out[c], whose tie in
# the RTL is removed. After global placement the order follows a serpentine through the placement:
# bands of 10.8 um from south to north, west to east in even bands and back in odd ones. Once the
# clock tree is built (::vgu_scan_order clock) the chains are stitched again, with the flops of one
# clock net next to each other, because scan inputs between flops on different branches of the tree
# took most of the hold buffers (7,826 scan inputs repaired in r10).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(VGU_SCAN_CHAINS)
set band [expr {round(10.8 * $dbu)}]
if {![info exists ::vgu_scan_order]} { set ::vgu_scan_order location }

proc serpentine {x y} {
  set row [expr {$y / $::vgu_scan_band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
set ::vgu_scan_band $band

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine_order {insts} {
  set ranked {}
  foreach inst $insts {
    lappend ranked [list {*}[serpentine {*}[flop_centre $inst]] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "$count scan flops for $chains chains"
}

# ORDER
if {$::vgu_scan_order eq "clock"} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [flop_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    lappend ranked [list {*}[serpentine [expr {$sum_x / $size}] [expr {$sum_y / $size}]] $members]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lappend flops {*}[serpentine_order [lindex $entry 2]]
  }
  utl::info FLW 933 "scan flops ordered by [dict size $groups] clock nets"
} else {
  set flops [serpentine_order $flops]
}

# PORT BUFFERS
# Every scan port meets a buffer of its own beside the pin. The chains are stitched after the flow's
# port buffering, which left four scan ports of r10 on logic.
proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "port $name not found"
  }
  return $bterm
}

proc place_at_port {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_buffer [[ord::get_db] findMaster $::env(VGU_SCAN_PORT_BUFFER)]

# Buffers and ties that drive nothing any more, and their nets, back from a net
proc prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  set input NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set term [$inst findITerm A]
    if {$term ne "NULL"} { set input [$term getNet] }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  prune $input
}

# The net that the chain's first flop reads: the output of the input port's buffer.
proc chain_head {chain} {
  set block [ord::get_db_block]
  set bterm [port "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set name "scan_in_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $::vgu_port_buffer $name]
    set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head
    place_at_port $buffer $bterm
  }
  foreach term [$net getITerms] {
    if {[$term getInst] eq $buffer || ![$term isInputSignal]} continue
    set inst [$term getInst]
    $term disconnect
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { prune [[$inst findITerm Y] getNet] }
  }
  return [[$buffer findITerm Y] getNet]
}
set ::vgu_port_buffer $port_buffer

# The chain's last flop drives the output port's buffer, in place of the tie.
proc chain_tail {chain net} {
  set block [ord::get_db_block]
  set bterm [port "scan_out\[$chain\]"]
  set name "scan_out_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      prune $old
    }
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} { set port_net [odb::dbNet_create $block "scan_out\[$chain\]"] }
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $::vgu_port_buffer $name]
    [$buffer findITerm Y] connect $port_net
    place_at_port $buffer $bterm
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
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

# STITCH
# Buffers left driving no load once their scan inputs are taken away are removed.
set start 0
set dropped 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set previous [chain_head $chain]
  foreach flop $members {
    set term [$flop findITerm SI]
    set net [$term getNet]
    if {$net ne "NULL"} {
      $term disconnect
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        prune $net
        incr dropped
      }
    }
    $term connect $previous
    set previous [output_net $flop]
  }
  chain_tail $chain $previous
}
utl::info FLW 930 "$count scan flops stitched into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}], $dropped scan-only buffers removed"
