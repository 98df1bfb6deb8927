set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Drivers of the tree below a net, through buffers, inverters and clock gates
proc tree_drivers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

# SLVT CLOCK CELLS
# The mux cells, clock gates and the builder's buffers go to SLVT. Registers stay LVT, because
# 6,500 SLVT flops would take most of the 25 % SLVT share.
set cells {}
foreach port {clk scan_clk} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    lappend cells [$term getInst]
  }
}
set mux_net [[[$block findNet [lindex $::vgu_trunk_nets 0]] getFirstOutput] getNet]
lappend cells {*}[tree_drivers $mux_net]
set swapped 0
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
report_worst_slack -max -digits 1

# BRANCH BALANCE
# The builder gives every branch (a clock gate or an ungated buffer at a tap) a root buffer and one
# level of leaf buffers, whatever its size and spread, and the branch means then differ by up to
# 45 ps at the slow corner. The root buffer of each branch is resized one step a pass, until the
# mean arrival of its registers is within a step of the median of all branches.
proc rise_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne "clk"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

proc branch_mean {net} {
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set arrival [rise_arrival $term]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  expr {$count ? $sum / $count : ""}
}

set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set step $::env(VGU_BALANCE_STEP)
for {set pass 0} {$pass < 6} {incr pass} {
  # The arrivals are read from the timer's paths, which only a timing update renews.
  report_worst_slack -max -digits 1
  set means {}
  foreach name $::vgu_branch_nets {
    set net [$block findNet $name]
    set roots {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { lappend roots [$term getInst] }
    }
    if {[llength $roots] != 1} continue
    set mean [branch_mean $net]
    if {$mean ne ""} { lappend means [list $mean [lindex $roots 0] [[$net getFirstOutput] getInst]] }
  }
  set ranked [lsort -real -index 0 $means]
  set target [lindex $ranked [expr {[llength $ranked] / 2}] 0]
  set resized 0
  foreach entry $means {
    lassign $entry mean root branch
    set size [lsearch $sizes [[$root getMaster] getName]]
    set gate_size [lsearch $gate_sizes [[$branch getMaster] getName]]
    if {$size < 0} continue
    # A late branch whose root buffer is already the largest takes a larger clock gate.
    if {$mean > $target + $step && $size < [llength $sizes] - 1} {
      $root swapMaster [$db findMaster [lindex $sizes [incr size]]]
    } elseif {$mean > $target + $step && $gate_size >= 0 && $gate_size < [llength $gate_sizes] - 1} {
      $branch swapMaster [$db findMaster [lindex $gate_sizes [incr gate_size]]]
    } elseif {$mean < $target - $step && $size > 0} {
      $root swapMaster [$db findMaster [lindex $sizes [incr size -1]]]
    } else {
      continue
    }
    incr resized
  }
  utl::info FLW 963 [format "branch means %.1f to %.1f ps, median %.1f ps, %d branches resized" \
    [lindex $ranked 0 0] [lindex $ranked end 0] $target $resized]
  if {!$resized} break
  estimate_parasitics -placement
}

# RELEASE
foreach name $::vgu_fixed_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
