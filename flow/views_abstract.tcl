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
