# TT CORNER WITH PLACEMENT PARASITICS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_db $::env(VGU_POWER_DB)
foreach vt {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $file]} { read_liberty $file }
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_sdc $::env(VGU_ROOT)/constraints/vgu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The activity file sets each pin that it names when it is sourced. Cells that were added after the
# sign-off run take propagated activity.
namespace eval ::so {}
source $::env(VGU_POWER_ACTIVITY)
report_power -digits 4

# INSTANCE POWER
set out [open $::env(VGU_POWER_TABLE) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
