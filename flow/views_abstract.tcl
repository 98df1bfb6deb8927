source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(VGU_VIEWS_DB)
set views $::env(VGU_VIEWS_DIR)
set design $::env(DESIGN_NAME)

if {![file exists $database]} {
  utl::error FLW 980 "$database not found"
}
read_db $database

# ABSTRACT
# Each layer that the block uses is blocked over the whole outline, so the chip routes to the edge
# pins and never through the gaps between the block's own wires.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The bloated obstructions end where the block's shapes end, at the core's east edge, and would
# leave the chip a 2.16 um routing channel inside the outline. They are widened to the whole die.
set die [[ord::get_db_block] getDieArea]
set outline [format "RECT  0 0 %g %g ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set channel [open $views/$design.lef]
set lines [split [read $channel] \n]
close $channel
set inside 0
set widened 0
set lef {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$outline"
    incr widened
  }
  lappend lef $line
}
set channel [open $views/$design.lef w]
puts -nonewline $channel [join $lef \n]
close $channel
puts "abstract: $widened obstructions widened to $outline"

# NETLISTS
# Fillers, taps and end caps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "physical-only: $count $name"
}

# Plain, and for LVS
write_verilog -remove_cells [dict keys $physical] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
