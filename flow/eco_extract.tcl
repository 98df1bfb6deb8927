# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc

# PARASITICS
# The SPEF is written under a temporary name, so that a stopped run leaves none behind.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef.tmp
file rename -force $::env(RESULTS_DIR)/5_route_pre_eco.spef.tmp $::env(RESULTS_DIR)/5_route_pre_eco.spef
