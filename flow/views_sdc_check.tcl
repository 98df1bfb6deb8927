source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set mode $::env(VGU_VIEWS_MODE)
set corner $::env(VGU_VIEWS_CORNER)
set views $::env(VGU_VIEWS_DIR)
set design $::env(DESIGN_NAME)
set sdc [expr {[info exists ::env(VGU_VIEWS_SDC)] && $::env(VGU_VIEWS_SDC) ne "" ? $::env(VGU_VIEWS_SDC) : "$views/${design}_${mode}_$corner.sdc"}]
set table $::env(REPORTS_DIR)/views_sdc_${mode}_$corner.tsv
set tolerance 1.0
set failures {}

foreach file [list $sdc $table] {
  if {![file exists $file]} {
    utl::error FLW 994 "$file not found"
  }
}

# LIBRARIES
source $::env(VGU_ROOT)/flow/corner.tcl
read_corner_libraries $corner

# NETLIST AND PARASITICS
# The views' own netlist and SPEF. Without a SPEF view the database is read and estimated as the
# generator did.
if {[file exists $views/$design.spef]} {
  read_netlist $views/$design.v $design
  read_spef $views/$design.spef
} else {
  utl::warn FLW 995 "no SPEF view, so the check reads $::env(VGU_VIEWS_DB) with estimated parasitics"
  read_db $::env(VGU_VIEWS_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# STANDALONE SDC
# Nothing of the sign-off helper may be needed. Its procedures are not loaded in this session, so
# any call to them stops the read.
if {[info commands at_mean_arrival] ne ""} {
  lappend failures "at_mean_arrival is defined before the SDC is read"
}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[regexp {^\s*(source|include)\s} $line]} {
    lappend failures "[file tail $sdc] reads another file: [string trim $line]"
  }
}
read_sdc $sdc
if {[info commands at_mean_arrival] ne ""} {
  lappend failures "[file tail $sdc] defines at_mean_arrival"
}

# PORT SLACKS
# Every signal port, setup and hold, against the table written with the mode SDC and its helper.
# Unconstrained ports read INF, and a port without a timing path, such as an unread input, may read
# INF in one session and a number in the other, so it counts as unconstrained in either.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}
proc differ {reference value tolerance} {
  if {[finite $reference] && [finite $value]} {
    return [expr {abs($reference - $value) > $tolerance}]
  }
  expr {$reference ne $value}
}

set channel [open $table]
set compared 0
set worst 0.0
set differing {}
set slacks [dict create]
set references [dict create]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name reference_max reference_min
  dict set references $name $reference_max
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failures "port $name not in the netlist"
    continue
  }
  foreach side {max min} reference [list $reference_max $reference_min] {
    set value [get_property $port slack_$side]
    dict set slacks $name $side $value
    incr compared
    if {[finite $reference] && [finite $value]} {
      set worst [expr {max($worst, abs($reference - $value))}]
    }
    if {![differ $reference $value $tolerance]} continue
    if {![finite $reference] && ![llength [find_timing_paths -through $port -path_delay $side]]} continue
    lappend differing [list $name $side $reference $value]
  }
}
close $channel
set ports [llength [get_ports *]]
if {$compared != 2 * $ports} {
  lappend failures "[expr {$compared / 2}] ports in the table, $ports in the netlist"
}
puts [format "%s mode, %s corner: %d port slacks compared, largest difference %.3f ps, %d over %.1f ps" \
  $mode $corner $compared $worst [llength $differing] $tolerance]
foreach entry [lrange $differing 0 9] {
  lassign $entry name side reference value
  puts [format "  %-24s %s  mode SDC %s  standalone %s" $name $side $reference $value]
}
if {[llength $differing]} {
  lappend failures "[llength $differing] port slacks differ from the mode SDC's by more than $tolerance ps"
}

# PORT PATHS
# The worst input and output paths in full, with the mode SDC's slack at that port beside them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach direction {input output} {
  set ranked {}
  foreach port [all_${direction}s] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![dict exists $slacks $name]} continue
    set value [dict get $slacks $name max]
    if {[finite $value] && [finite [dict get $references $name]]} { lappend ranked [list $value $name] }
  }
  set path ""
  foreach entry [lsort -real -index 0 $ranked] {
    set name [lindex $entry 1]
    set path [find_timing_paths -[dict get {input from output to} $direction] [get_ports $name] -path_delay max]
    if {[llength $path]} break
  }
  if {![llength $path]} {
    lappend failures "no $direction port path"
    continue
  }
  set slack [get_property $path slack]
  report_checks -[dict get {input from output to} $direction] [get_ports $name] -path_delay max \
    -format full_clock_expanded -digits 3
  puts [format "%s setup slack: %.3f ps with the standalone SDC, %.3f ps with the mode SDC" \
    $name $slack [dict get $references $name]]
  if {[differ [dict get $references $name] $slack $tolerance]} {
    lappend failures "the path at $name differs from the mode SDC's by more than $tolerance ps"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  utl::error FLW 996 "standalone SDC check failed for [file tail $sdc]"
}
puts "PASS: [file tail $sdc] reads alone and matches the $mode SDC at every port"
