# DESIGN
# Slow corner only, func mode. VGU_REPORT_DB names another database than the placed one.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(VGU_REPORT_DB)] && $::env(VGU_REPORT_DB) ne ""} {
  read_db $::env(VGU_REPORT_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
read_sdc $::env(VGU_ROOT)/constraints/vgu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source $::env(VGU_ROOT)/flow/reports.tcl

# SUMMARY
puts "Slow corner, func mode, placement parasitics"
slack_summary max
report_worst_slack -min -digits 1
report_tns -min -digits 1

# WORST PATHS
worst_paths max

# GRANT LOOP
lassign [grant_loop_points] requests arbiters lane_registers sram_pins
puts "\nGrant loop: [llength $requests] request registers, [llength $arbiters] arbiter outputs"
foreach {label targets} [list "into the lane registers" $lane_registers "into the SRAM address and enable" $sram_pins] {
  set paths [find_timing_paths -from $requests -through $arbiters -to $targets -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 966 "no grant loop path $label"
  }
  puts "Grant loop $label, worst five:"
  foreach path $paths {
    puts [path_line $path]
  }
}
set worst [lindex [find_timing_paths -from $requests -through $arbiters -to [concat $lane_registers $sram_pins] -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "Grant loop setup slack: %.1f ps" [get_property $worst slack]]
report_checks -from $requests -through $arbiters -to [concat $lane_registers $sram_pins] -path_delay max -fields {fanout capacitance slew} -digits 1

puts "\nWorst setup path"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "\nWorst hold path"
report_checks -path_delay min -digits 1
