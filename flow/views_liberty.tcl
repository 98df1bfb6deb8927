source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(VGU_VIEWS_CORNER)
set database $::env(VGU_VIEWS_DB)
set spef $::env(VGU_VIEWS_SPEF)
set design $::env(DESIGN_NAME)

# LIBRARIES
source $::env(VGU_ROOT)/flow/corner.tcl
read_corner_libraries $corner
read_database $database

# PARASITICS
read_parasitics $spef

# CONSTRAINTS
# The corner's standalone functional SDC is read without its set_driving_cell commands, because
# write_timing_model adds the clock port's driver to every arc, which the top level would then
# count a second time.
set channel [open $::env(VGU_VIEWS_DIR)/${design}_func_$corner.sdc]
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
if {[llength [lsearch -all -regexp $kept {^[^#]*set_driving_cell}]]} {
  utl::error FLW 983 "a set_driving_cell in the $corner functional SDC is not on a line of its own"
}
set sdc $::env(OBJECTS_DIR)/views_func_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$dropped set_driving_cell commands left out of $sdc"
read_sdc $sdc

# MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VGU_VIEWS_DIR)/${design}_$corner.lib
