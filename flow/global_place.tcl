# SCAN CHAINS
source $::env(VGU_ROOT)/flow/scan_stitch.tcl

# SUPPLIES
# Port buffers added by global placement have no supply nets until they are connected here.
global_connect
