# CLOCK WIRES
# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is modelled on
# M5 (19 ohm/um), which keeps the builder from adding levels that the routed tree does not need.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT
# The clock mux sits at the south-west corner. Its output feeds the registers, the clock gates and
# the SRAMs.
set port_net [[$block findBTerm clk] getNet]
set terms [$port_net getITerms]
if {[llength $terms] != 1} {
  utl::error FLW 950 "clk drives [llength $terms] pins, not only the clock mux"
}
set mux [[lindex $terms 0] getInst]
set mux_out {}
foreach term [$mux getITerms] {
  if {[$term isOutputSignal]} { set mux_out [$term getNet] }
}
if {$mux_out eq "" || $mux_out eq "NULL"} {
  utl::error FLW 951 "the clock mux [$mux getName] drives no net"
}

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins come off here and are joined to the register tree once it is built.
set ::vgu_sram_clocks {}
foreach term [$mux_out getITerms] {
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::vgu_sram_clocks [list [$inst getName] [[$term getMTerm] getName]]
  $term disconnect
}
if {[llength $::vgu_sram_clocks] != 16} {
  utl::error FLW 952 "[llength $::vgu_sram_clocks] SRAM clock pins on [$mux_out getName], not 16"
}

# GATE CLONES
# A clock gate whose registers spread over the array (the fill rotator's row gate has over 500)
# needs a deep tree of its own below it, and the builder then delays every other branch to match.
# Such a gate is cloned, one clone for each group of about VGU_GATE_GROUP registers in a vertical
# strip, each at the centre of its group. The clones share the gate's enables.
set group_size $::env(VGU_GATE_GROUP)
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} { lappend loads [list [lindex [[$term getInst] getLocation] 0] $term] }
  }
  if {[llength $loads] <= 2 * $group_size} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(round([llength $loads] / double($group_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set members [lmap entry [lrange $loads $first $last] { lindex $entry 1 }]
    if {$group == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$group"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$group"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach term $members {
        $term disconnect
        $term connect $net
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach term $members {
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $clone setPlacementStatus PLACED
  }
  utl::info FLW 959 "[$gate getName] cloned into $groups gates for [llength $loads] registers"
}

# TRUNK TARGET
# The centre of the registers and clock gates above the SRAM array, where most of them are.
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach term [$mux_out getITerms] {
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  if {$y < $array_top} continue
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set target_x [expr {$sum_x / $count / $dbu}]
set target_y [expr {$sum_y / $count / $dbu}]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]

# TRUNK
# BUFx12f evenly spaced on the line from the mux to the target, the last one at the target. The
# mux output keeps its loads and becomes the root of the tree that the builder makes. insert_buffer
# puts each buffer ahead of the loads, so the stages go in from the target back to the mux.
set stages $::env(VGU_TRUNK_STAGES)
set net $mux_out
set ::vgu_tree_root [$mux_out getName]
set ::vgu_trunk_nets {}
set ::vgu_trunk_buffers {}
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set share [expr {$stage == 0 ? 0.0 : double($stage) / ($stages - 1)}]
  set x [expr {$mux_x + 1.0 + $share * ($target_x - $mux_x - 1.0)}]
  set y [expr {$mux_y + 0.5 + $share * ($target_y - $mux_y - 0.5)}]
  insert_buffer -buffer_cell $::env(VGU_TRUNK_BUFFER) -net [$net getName] \
    -location [list $x $y] -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage
  set buffer [[$net getFirstOutput] getInst]
  if {![string match *clock_trunk_* [$buffer getName]]} {
    utl::error FLW 954 "trunk stage $stage was not inserted ahead of [$net getName]"
  }
  # The tree builder skips a net that an inserted buffer drives, the root among them, unless the
  # buffer is marked as part of the netlist.
  $buffer setSourceType NETLIST
  set ::vgu_trunk_buffers [linsert $::vgu_trunk_buffers 0 [$buffer getName]]
  set net [[$buffer findITerm A] getNet]
  set ::vgu_trunk_nets [linsert $::vgu_trunk_nets 0 [$net getName]]
}
utl::info FLW 953 [format "clock trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f) um, root net %s" \
  $stages $::env(VGU_TRUNK_BUFFER) $mux_x $mux_y $target_x $target_y $::vgu_tree_root]

# TRUNK RULE
# Double width and spacing on the routing layers that the trunk can take.
create_ndr -name clock_trunk -width {M4:M7 2x} -spacing {M4:M7 2x}
foreach name $::vgu_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
