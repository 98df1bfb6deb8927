# DESIGN
# One corner a session, func mode, propagated clocks and the final SPEF. VGU_REPORT_DB and
# VGU_REPORT_SPEF name other files than the final ones.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(VGU_REPORT_CORNER)
source $::env(VGU_ROOT)/flow/corner.tcl
read_corner_libraries $corner
set database [expr {[info exists ::env(VGU_REPORT_DB)] && $::env(VGU_REPORT_DB) ne "" ? $::env(VGU_REPORT_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef [expr {[info exists ::env(VGU_REPORT_SPEF)] && $::env(VGU_REPORT_SPEF) ne "" ? $::env(VGU_REPORT_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
read_db $database
set ::clock_tree_built 1
read_sdc $::env(VGU_ROOT)/constraints/vgu_func.sdc
set_propagated_clock [all_clocks]
# Before detailed routing there is no SPEF, and placement parasitics stand in, with clock wires on
# M5 as the tree was built.
if {[file exists $spef]} {
  read_spef $spef
  set source [file tail $spef]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement parasitics, clock wires on M5"
}

source $::env(VGU_ROOT)/flow/reports.tcl

# SUMMARY
puts "[string totitle $corner] corner, func mode, propagated clocks, $source"
slack_summary max
slack_summary min
report_clock_skew -digits 1
worst_paths max
worst_paths min

# GRANT LOOP
lassign [grant_loop_points] requests arbiters lane_registers sram_pins
set paths [find_timing_paths -from $requests -through $arbiters -to [concat $lane_registers $sram_pins] \
  -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  utl::error FLW 967 "no grant loop path"
}
puts "\nGrant loop, worst five:"
foreach path $paths {
  puts [path_line $path]
}
puts [format "Grant loop setup slack: %.1f ps" [get_property [lindex $paths 0] slack]]
report_checks -from $requests -through $arbiters -to [concat $lane_registers $sram_pins] -path_delay max \
  -fields {fanout capacitance slew} -digits 1

puts "\nWorst setup path"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "\nWorst hold path"
report_checks -path_delay min -digits 1
