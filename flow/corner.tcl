# LIBRARIES OF ONE CORNER
# Report and view sessions take one corner each, so that every delay belongs to that corner. With
# several corners loaded, a fast model takes the slow corner's clock-to-output delays.
proc read_corner_libraries {corner} {
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc read_database {database} {
  if {![file exists $database]} {
    utl::error FLW 980 "$database not found"
  }
  read_db $database
}

# The SPEF, or placement estimates with the clock wires on M5 where there is none (trials on an
# earlier database). Returns what was read.
proc read_parasitics {spef} {
  if {$spef eq ""} {
    utl::warn FLW 981 "no SPEF given, so the timing uses placement estimates with the clock wires on M5"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "placement estimates"
  }
  if {![file exists $spef]} {
    utl::error FLW 982 "$spef not found"
  }
  read_spef $spef
  return [file tail $spef]
}

# A netlist linked on LEF masters only, so the warnings about cells without Liberty are turned off.
proc read_netlist {netlist design} {
  suppress_message ORD 2011
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
}
