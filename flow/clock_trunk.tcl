# CLOCK WIRES
# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is modelled on
# M5 (19 ohm/um), which keeps the builder from adding levels that the routed tree does not need.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT
set port_net [[$block findBTerm clk] getNet]
set terms [$port_net getITerms]
if {[llength $terms] != 1} {
  utl::error FLW 950 "clk drives [llength $terms] pins, not only the clock mux"
}
set mux [[lindex $terms 0] getInst]

# CLOCK MUX AS ONE AO22
# Synthesis maps 'select ? scan_clock : clock' to an AO21 for clk with an AND2 in front of it for
# scan_clk, so that in shift mode every arrival is one AND2 later (13 ps at SS in r13, whose shift
# insertion missed the limit by 1.1 ps). One AO22 takes both clocks through a single stage:
# (clock & !select) | (scan_clock & select), with the select inverter that synthesis made.
proc pin_net {inst pin} { return [[$inst findITerm $pin] getNet] }
set clk_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_clk] getNet]
set gate {}
foreach term [$scan_net getITerms] {
  if {[$term isInputSignal]} { lappend gate [$term getInst] }
}
if {[llength $gate] != 1 || ![string match AND2x* [[[lindex $gate 0] getMaster] getName]]
    || ![string match AO21x* [[$mux getMaster] getName]]} {
  utl::error FLW 956 "the clock mux is not the AND2 and AO21 that synthesis makes"
}
set gate [lindex $gate 0]
set gate_other [expr {[pin_net $gate A] eq $scan_net ? "B" : "A"}]
set mux_other [expr {[pin_net $mux A1] eq $clk_net ? "A2" : "A1"}]
set select_net [pin_net $gate $gate_other]
set select_inverted [pin_net $mux $mux_other]
set out_net [pin_net $mux Y]
if {[pin_net $mux B] ne [pin_net $gate Y] || [llength [[pin_net $gate Y] getITerms]] != 2} {
  utl::error FLW 956 "the AND2 of scan_clk does not drive the AO21's B pin alone"
}
set ao22 [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL] \
  "[file dirname [$mux getName]]/clock_select"]
foreach {pin net} [list A1 $clk_net A2 $select_inverted B1 $scan_net B2 $select_net Y $out_net] {
  [$ao22 findITerm $pin] connect $net
}
$ao22 setLocation {*}[$mux getLocation]
$ao22 setPlacementStatus PLACED
$ao22 setSourceType NETLIST
set and_net [pin_net $gate Y]
utl::info FLW 959 "clock mux [$mux getName] and [$gate getName] replaced by [$ao22 getName] (AO22x2)"
odb::dbInst_destroy $gate
odb::dbInst_destroy $mux
odb::dbNet_destroy $and_net
set mux $ao22
set mux_out {}
foreach term [$mux getITerms] {
  if {[$term isOutputSignal]} { set mux_out [$term getNet] }
}
if {$mux_out eq "" || $mux_out eq "NULL"} {
  utl::error FLW 951 "the clock mux [$mux getName] drives no net"
}
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]

# SINKS OFF THE MUX
# Every register, clock gate and SRAM clock pin comes off the mux output here and is hung on the
# designed tree below.
set ::vgu_sram_clocks {}
set sinks {}
foreach term [$mux_out getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [$term getAvgXY] found x y
    lappend ::vgu_sram_clocks [list [$inst getName] [[$term getMTerm] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } elseif {[string match ICG* [$master getName]] || [regexp {^(SDF|DFF)} [$master getName]]} {
    lappend sinks $term
  } else {
    continue
  }
  $term disconnect
}
if {[llength $::vgu_sram_clocks] != 16} {
  utl::error FLW 952 "[llength $::vgu_sram_clocks] SRAM clock pins on [$mux_out getName], not 16"
}

# LOGIC OUTLINE
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set array_top [expr {$array_top / double($dbu)}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($left + $right) / 2.0}]
set centre_y [expr {($array_top + $top) / 2.0}]
set column_width [expr {($right - $left) / 4.0}]
set rows $::env(VGU_TAP_ROWS)
set row_height [expr {($top - $array_top) / $rows}]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 955 "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  return $net
}

# TRUNK
# Evenly spaced on the line from the mux to the centre of the logic above the array, the first
# stage beside the mux, whose AO21 can drive no more than a short wire.
set trunk_buffer $::env(VGU_TRUNK_BUFFER)
set stages $::env(VGU_TRUNK_STAGES)
set net $mux_out
set ::vgu_trunk_nets [list [$mux_out getName]]
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / ($stages - 1)}]
  set x [expr {$mux_x + 1.0 + $share * ($centre_x - $mux_x - 1.0)}]
  set y [expr {$mux_y + 0.5 + $share * ($centre_y - $mux_y - 0.5)}]
  set net [clock_buffer clock_trunk_$stage $trunk_buffer $x $y $net]
  lappend ::vgu_trunk_nets [$net getName]
}
set root $net
set ::vgu_tree_root [$root getName]
utl::info FLW 953 [format "clock trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f) um" \
  $stages $trunk_buffer $mux_x $mux_y $centre_x $centre_y]

# H-TREE
# One level across the logic to the centre of each half, and from there a fishbone to the taps,
# each at the centre of a region a quarter of the core wide and VGU_TAP_ROWS rows high. The arms
# differ by the row pitch only.
set tree_buffer $::env(VGU_TREE_BUFFER)
set ::vgu_tap_nets {}
set taps {}
foreach side {0 1} {
  set half_x [expr {$centre_x + ($side - 0.5) * 2.0 * $column_width}]
  set half [clock_buffer clock_half_$side $tree_buffer $half_x $centre_y $root]
  lappend ::vgu_trunk_nets [$half getName]
  foreach offset {0 1} {
    set column [expr {2 * $side + $offset}]
    set x [expr {$half_x + ($offset - 0.5) * $column_width}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$array_top + ($row + 0.5) * $row_height}]
      set tap [clock_buffer clock_tap_${column}_$row $::env(VGU_TAP_BUFFER) $x $y $half]
      lappend ::vgu_tap_nets [$tap getName]
      dict set taps "$column $row" [list $x $y $tap]
    }
  }
}

proc tap_of {x y} {
  upvar column_width width left left array_top bottom row_height height rows rows
  set column [expr {min(3, max(0, int(floor(($x - $left) / $width))))}]
  list $column [expr {min($rows - 1, max(0, int(floor(($y - $bottom) / $height))))}]
}

proc term_xy {term} {
  set box [[$term getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A branch cell goes from the tap a share VGU_BRANCH_REACH of the way towards its registers, so that
# the cells of one tap spread out and the strong tap buffer drives part of the way.
proc place_branch {inst tap_x tap_y loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $loads {
    lassign [term_xy $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set reach $::env(VGU_BRANCH_REACH)
  set x [expr {$tap_x + $reach * ($sum_x / [llength $loads] - $tap_x)}]
  set y [expr {$tap_y + $reach * ($sum_y / [llength $loads] - $tap_y)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# GATES AT THE TAPS
# Each clock gate hangs on the tap of its registers. A gate whose registers spread over several
# regions is cloned at each tap that has at least VGU_GATE_MIN of them, and the clones share its
# enables. Fewer registers than that go to the nearest clone.
set gate_min $::env(VGU_GATE_MIN)
set ::vgu_branch_nets {}
set ungated {}
set clones 0
foreach term $sinks {
  set inst [$term getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend ungated [tap_of {*}[term_xy $term]] $term
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} { dict lappend groups [tap_of {*}[term_xy $load]] $load }
  }
  set sizes [lmap key [dict keys $groups] { list [llength [dict get $groups $key]] $key }]
  set kept {}
  foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    lassign $entry size key
    if {![llength $kept] || $size >= $gate_min} { lappend kept $key }
  }
  foreach key [dict keys $groups] {
    if {$key in $kept} continue
    lassign [dict get $taps $key] x y
    set nearest [lindex $kept 0]
    set distance 1e30
    foreach other $kept {
      lassign [dict get $taps $other] other_x other_y
      set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$d < $distance} { set distance $d; set nearest $other }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $key]]
  }
  # A group larger than VGU_LEAF_GROUP is split in strips, each with a clone of its own, since the
  # builder gives a larger group a third level (fill row gate: 22 ps later than the rest).
  set branches {}
  foreach key $kept {
    set members [lsort -real -index 0 [lmap term [dict get $groups $key] { list [lindex [term_xy $term] 0] $term }]]
    set parts [expr {int(ceil([llength $members] / double($::env(VGU_LEAF_GROUP))))}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $members] / $parts}]
      set last [expr {($part + 1) * [llength $members] / $parts - 1}]
      lappend branches [list $key [lmap entry [lrange $members $first $last] { lindex $entry 1 }]]
    }
  }
  set index 0
  foreach branch $branches {
    lassign $branch key loads
    lassign [dict get $taps $key] x y tap
    if {$index == 0} {
      set gate $inst
      set net $output
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr clones
    }
    [$gate findITerm CLK] connect $tap
    place_branch $gate $x $y $loads
    lappend ::vgu_branch_nets [$net getName]
    incr index
  }
}
utl::info FLW 959 "[llength $::vgu_branch_nets] clock gates at the taps, $clones of them clones"

# UNGATED REGISTERS
# In groups of at most VGU_LEAF_GROUP, strips across the region, each behind a buffer at the tap
# that stands in for a clock gate's delay, so that gated and ungated registers see the same
# stages below the tap.
set group_size $::env(VGU_LEAF_GROUP)
set branch_buffer $::env(VGU_BRANCH_BUFFER)
dict for {key members} $ungated {
  lassign [dict get $taps $key] x y tap
  set members [lsort -real -index 0 [lmap term $members { list [lindex [term_xy $term] 0] $term }]]
  set groups [expr {int(ceil([llength $members] / double($group_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $members] / $groups}]
    set last [expr {($group + 1) * [llength $members] / $groups - 1}]
    set loads [lmap entry [lrange $members $first $last] { lindex $entry 1 }]
    set net [clock_buffer clock_branch_[join $key _]_$group $branch_buffer $x $y $tap]
    foreach term $loads {
      $term connect $net
    }
    place_branch [[$net getFirstOutput] getInst] $x $y $loads
    lappend ::vgu_branch_nets [$net getName]
  }
}
utl::info FLW 961 "[llength $::vgu_branch_nets] branches below [llength $::vgu_tap_nets] taps"

# ARRAY TREE
# The SRAMs take a small H-tree of their own from the root, down to one buffer in each pin
# channel and from there to one buffer beside each clock pin. It has one stage fewer than the
# register tree, so that the SRAMs are clocked ahead of the registers that feed them.
set channels {}
foreach entry [lsort -real -index 2 $::vgu_sram_clocks] {
  lassign $entry name pin x y
  if {[llength $channels] && $x - [lindex $channels end 0] < 20} {
    lset channels end 1 [concat [lindex $channels end 1] [list $entry]]
  } else {
    lappend channels [list $x [list $entry]]
  }
}
if {[llength $channels] != 4} {
  utl::error FLW 954 "the SRAM clock pins form [llength $channels] channels, not 4"
}
set array_y [expr {$array_top + 1.0}]
set array_net [clock_buffer clock_array $tree_buffer $centre_x $array_y $root]
lappend ::vgu_trunk_nets [$array_net getName]
set count 0
foreach pair {0 1} {
  set pair_x [expr {([lindex $channels [expr {2 * $pair}] 0] + [lindex $channels [expr {2 * $pair + 1}] 0]) / 2.0}]
  set pair_net [clock_buffer clock_array_$pair $tree_buffer $pair_x $array_y $array_net]
  lappend ::vgu_trunk_nets [$pair_net getName]
  foreach channel [lrange $channels [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign $channel channel_x members
    set channel_y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 3 }]] / [llength $members]}]
    set channel_net [clock_buffer clock_channel_[expr {$count / 4}] $tree_buffer $channel_x $channel_y $pair_net]
    foreach entry $members {
      lassign $entry name pin x y
      # Beside the pin, 2 um into the channel, so that the 25 fF pin hangs on a short wire.
      set side [expr {$x < $channel_x ? 1 : -1}]
      set net [clock_buffer sram_clock_buffer_$count $::env(VGU_SRAM_CLOCK_BUFFER) [expr {$x + 2.0 * $side}] $y $channel_net]
      [[$block findInst $name] findITerm $pin] connect $net
      incr count
    }
  }
}

# TRUNK RULE
# Double spacing for the trunk, the H-tree and the array tree, which carry long wires. The width stays
# the default: in r13 doubled wires broke M4.W.3 and M5.W.3 (no width an even multiple of the minimum)
# and left Rect Only markers on M4 and M5.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach name $::vgu_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# LEGAL AND FIXED
# The builder moves the driver of each listed net to the centre of its registers, so the branch
# cells, like the rest of the designed tree, are legalized here and held FIRM until the tree is
# built.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set ::vgu_fixed_cells {}
foreach name [concat $::vgu_trunk_nets $::vgu_tap_nets $::vgu_branch_nets] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  [$driver getInst] setPlacementStatus FIRM
  lappend ::vgu_fixed_cells [[$driver getInst] getName]
}
foreach entry $::vgu_sram_clocks {
  lassign $entry name pin
  set driver [[[[$block findInst $name] findITerm $pin] getNet] getFirstOutput]
  [$driver getInst] setPlacementStatus FIRM
  lappend ::vgu_fixed_cells [[$driver getInst] getName]
}

# LOCAL TREES
# The builder makes a tree below each branch only. Without the list it would buffer the trunk and
# the H-tree again, and a gate's registers get a tree only when its output net is listed.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::vgu_branch_nets " "]]]
