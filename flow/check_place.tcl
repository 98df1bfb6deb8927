source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set mode $::env(VGU_CHECK_MODE)
set report_dir $::env(REPORTS_DIR)
set failures {}

# CONSTRAINTS
# One mode a session, as the SDCs hold each other's case analysis. VGU_CHECK_SDC names another SDC
# for the mode, a bad case that the check must reject.
set sdc $::env(VGU_ROOT)/constraints/vgu_$mode.sdc
set stem $report_dir/3_9_check_$mode
if {[info exists ::env(VGU_CHECK_SDC)] && $::env(VGU_CHECK_SDC) ne ""} {
  set sdc $::env(VGU_CHECK_SDC)
  append stem _case
}
set sdc_log $stem.sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $sdc
sta::redirect_file_end
set channel [open $sdc_log]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $channel]]
close $channel
foreach line $warnings {
  puts $line
}
if {[llength $warnings]} {
  lappend failures "[llength $warnings] warnings while reading the $mode SDC"
}

set setup_log $stem.setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_log
set channel [open $setup_log]
set text [read $channel]
close $channel
puts $text
if {[regexp {unconstrained endpoint} $text]} {
  lappend failures "unconstrained endpoints in the $mode mode"
}
if {[regexp {combinational loop} $text]} {
  lappend failures "combinational loops in the $mode mode"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros checked"

  # SUPPLIES
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
        incr open
        if {$open <= 10} { puts "open supply pin [$inst getName]/[[$term getMTerm] getName]" }
      }
    }
  }
  if {$open} {
    lappend failures "$open supply pins are not connected to their supply"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "$net: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  utl::error FLW 940 "global placement check failed in the $mode mode"
}
puts "PASS: global placement check, $mode mode"
