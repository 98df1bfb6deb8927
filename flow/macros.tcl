set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM BANKS
# The bank number is the last number in the hierarchy above the SRAM instance.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set name [$inst getName]
  set parent [string range $name 0 [string last / $name]]
  if {![regexp {(\d+)\D*$} $parent -> bank] || $bank > 15 || [dict exists $banks $bank]} {
    utl::error FLW 901 "SRAM $name has no bank number of its own"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 16} {
  utl::error FLW 902 "found [dict size $banks] SRAMs, not 16"
}

# ARRAY
# Two rows of eight columns, flush with the south and east core edges, so that no sliver of rows is
# left beside the array and the west strip takes what remains. The rows stand VGU_SRAM_ROW_GAP apart:
# abutted, the south row's first read data pin lay 0.048 um from the north row and broke M4 spacing
# (r10). The two rows' halos cover the gap, so no cell row is left in it. Columns pair up with their
# pins facing a common channel: the west column of a pair is mirrored. Pairs abut on their pinless
# edges. Bank c is in the north row of column c, bank c + 8 in the south row.
set width 16.72
set height 21.6
set channel $::env(VGU_SRAM_CHANNEL)
set pair [expr {2*$width + $channel}]
set array_width [expr {4*$pair}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set west [expr {floor(($east - $array_width) / 0.054) * 0.054}]

dict for {bank inst} $banks {
  set column [expr {$bank % 8}]
  set x [expr {$west + ($column / 2)*$pair + ($column % 2)*($width + $channel)}]
  set y [expr {$bank < 8 ? $south + $height + $::env(VGU_SRAM_ROW_GAP) : $south}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
foreach inst [dict values $banks] {
  set_macro_halo -macro_name [$inst getName] -halo $::env(MACRO_PLACE_HALO)
}
