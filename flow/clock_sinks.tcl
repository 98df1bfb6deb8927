set block [ord::get_db_block]
set db [ord::get_db]

# Nets of the tree below a net, through buffers and inverters and, with gates set, clock gates too
proc tree_nets {root gates} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set name [[[$term getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $name] && !($gates && [string match ICG* $name])} continue
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

set dbu [$block getDbUnitsPerMicron]
set root [$block findNet $::vgu_tree_root]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1

proc rise_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

# SLVT CLOCK CELLS
# Buffers, inverters, clock gates and the mux cells go to SLVT. Registers stay LVT, because
# 6,500 SLVT flops would take most of the 25 % SLVT share.
set swapped 0
set mux_terms [[[$block findBTerm clk] getNet] getITerms]
lappend mux_terms {*}[[[$block findBTerm scan_clk] getNet] getITerms]
set cells {}
foreach term $mux_terms {
  lappend cells [$term getInst]
}
foreach name $::vgu_trunk_nets {
  lappend cells [[[$block findNet $name] getFirstOutput] getInst]
}
foreach net [tree_nets $root 1] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend cells [$driver getInst] }
}
foreach inst [lsort -unique $cells] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} continue
  set swap [$db findMaster $twin]
  if {$swap eq "NULL"} {
    utl::error FLW 957 "$master has no SLVT twin"
  }
  $inst swapMaster $swap
  incr swapped
}
utl::info FLW 958 "$swapped clock tree cells swapped to SLVT"
estimate_parasitics -placement

# BALANCE
# The builder pads the branch of the ungated registers with a chain of delay buffers below the root,
# to match its own estimate of the gated branches. With SLVT clock cells at the slow corner the
# padding overshoots (r10: ungated registers 25 ps later than gated ones on average), so buffers of
# the chain are taken out, nearest the registers first, until the ungated registers' mean arrival
# is within half a buffer of the gated registers' mean.
proc register_means {root} {
  set ungated {}
  foreach net [tree_nets $root 0] {
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [is_register [$term getInst]]} { dict set ungated [$term getInst] 1 }
    }
  }
  set sum {0 0.0 1 0.0}
  set count {0 0 1 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set arrival [rise_arrival [$inst findITerm CLK]]
    if {$arrival eq ""} continue
    set gated [expr {![dict exists $ungated $inst]}]
    dict set sum $gated [expr {[dict get $sum $gated] + $arrival}]
    dict incr count $gated
  }
  list [expr {[dict get $sum 0] / [dict get $count 0]}] [expr {[dict get $sum 1] / [dict get $count 1]}]
}

set chain {}
set net $root
while {1} {
  set next ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match delaybuf* [[$term getInst] getName]]} { set next [$term getInst] }
  }
  if {$next eq ""} break
  lappend chain [$next getName]
  set net [[$next findITerm Y] getNet]
}
while {1} {
  report_worst_slack -max -digits 1
  lassign [register_means $root] ungated gated
  utl::info FLW 963 [format "ungated registers at a mean of %.1f ps, gated at %.1f ps, %d delay buffers below the root" \
    $ungated $gated [llength $chain]]
  if {![llength $chain] || $ungated - $gated <= $::env(VGU_BALANCE_STEP) / 2.0} break
  remove_buffers [get_cells [lindex $chain end]]
  set chain [lrange $chain 0 end-1]
  estimate_parasitics -placement
}

# SRAM CLOCKS
# An SRAM clock pin loads 25 fF, so each one gets a buffer of its own beside it. The buffer taps
# the register tree at the nearest buffer input whose arrival leaves room for the tap's own delay,
# so that the SRAMs are clocked with the registers that feed them.
set sum 0.0
set count 0
set taps {}
foreach net [tree_nets $root 0] {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set arrival [rise_arrival $term]
    if {$arrival eq ""} continue
    if {[is_register [$term getInst]]} {
      set sum [expr {$sum + $arrival}]
      incr count
    } elseif {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      lappend taps [list $term $arrival]
    }
  }
}
set mean [expr {$sum / $count}]
set window [list [expr {$mean - $::env(VGU_SRAM_TAP_EARLY)}] [expr {$mean - $::env(VGU_SRAM_TAP_LATE)}]]
utl::info FLW 960 [format "ungated registers at a mean of %.1f ps, SRAM taps between %.1f and %.1f ps" \
  $mean {*}$window]

set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set count 0
foreach entry $::vgu_sram_clocks {
  lassign $entry name pin
  set term [[$block findInst $name] findITerm $pin]
  lassign [$term getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap tap_term arrival
    if {$arrival < [lindex $window 0] || $arrival > [lindex $window 1]} continue
    lassign [$tap_term getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$tap_term getNet]
      set best_y $tap_y
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 955 "no tap on the register tree between [lindex $window 0] and [lindex $window 1] ps"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(VGU_SRAM_CLOCK_BUFFER)] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $term connect $net
  # The pins face the channel, so the buffer goes 2 um into it, halfway up to the tap. The tap wire
  # then runs at most half its length unbuffered (r10: 146 ps of slew at 66 um).
  set side [expr {[lsearch {MY R180} [[$block findInst $name] getOrient]] >= 0 ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] [expr {round(($y + min($best_y, $array_top)) / 2.0)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 956 [format "%s/%s on sram_clock_buffer_%d, from %s (%.1f ps) %.1f um away" $name $pin $count \
    [$best getName] $best_arrival [expr {$best_distance / double($dbu)}]]
  incr count
}
