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

# SRAM CLOCKS
# Each SRAM clock pin joins the ungated leaf net whose driver is nearest to it, so that the SRAMs
# are clocked with the registers that feed them.
set root [$block findNet $::vgu_tree_root]
set leaves {}
foreach net [tree_nets $root 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_register [$term getInst]]} {
      lappend leaves [list $net [$driver getInst]]
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 955 "no leaf net below $::vgu_tree_root"
}
foreach entry $::vgu_sram_clocks {
  lassign $entry name pin
  set term [[$block findInst $name] findITerm $pin]
  lassign [$term getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $term connect $best
  utl::info FLW 956 [format "%s/%s on %s, %.1f um from its driver" $name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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

# TIMING WITH THE TREE
# The SDC is read again, so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(VGU_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup and hold at both corners, the SRAM inputs' 50 ps of hold among them.
repair_timing_helper
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
