source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(VGU_VIEWS_CORNER)
set database $::env(VGU_VIEWS_DB)
set spef $::env(VGU_VIEWS_SPEF)
set design $::env(DESIGN_NAME)

# LIBRARIES
# One corner a session. With several corners loaded, the fast model takes the slow corner's
# clock-to-output delays, which would hide hold misses at the top level.
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {![file exists $database]} {
  utl::error FLW 980 "$database not found"
}
read_db $database

# PARASITICS
# Estimates for trials on an earlier database
if {$spef eq ""} {
  utl::warn FLW 981 "VIEWS_SPEF is empty, so the $corner model uses estimated parasitics (placement, clock wires on M5), not extracted ones"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {![file exists $spef]} {
  utl::error FLW 982 "$spef not found"
} else {
  read_spef $spef
}

# CONSTRAINTS
# The functional SDC is read without its set_driving_cell commands, because write_timing_model
# adds the clock port's driver to every arc, which the top level would then count a second time.
set channel [open $::env(VGU_ROOT)/constraints/vgu_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set sdc $::env(OBJECTS_DIR)/views_func_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$dropped set_driving_cell commands left out of $sdc"

# Propagated clocks, also for the port budgets
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VGU_VIEWS_DIR)/${design}_$corner.lib
