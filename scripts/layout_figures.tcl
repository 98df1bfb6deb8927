# DESIGN
# Slow corner, func mode. VGU_FIGURES_DB names the database, VGU_FIGURES_TABLE a file for the figures.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set database $::env(VGU_FIGURES_DB)
if {![file isfile $database]} {
  error "database $database not found"
}
read_db $database
read_sdc $::env(VGU_ROOT)/constraints/vgu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}
set misses 0

proc figure {name value {limit ""} {pass 1}} {
  set result [expr {$limit eq "" ? "" : $pass ? "ok" : "MISS"}]
  puts [string trimright [format "%-32s %-10s %-14s %s" $name $value $limit $result]]
  lappend ::figures [list $name $value $limit $result]
  if {!$pass} { incr ::misses }
}

# PARASITICS
# VGU_FIGURES_SPEF comes first, then extraction of a routed database, then placement estimates.
# Extraction is written out and read back into the timer, as the flow's final report does.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(VGU_FIGURES_SPEF)] && $::env(VGU_FIGURES_SPEF) ne ""} {
  read_spef $::env(VGU_FIGURES_SPEF)
  set parasitics "parasitics from $::env(VGU_FIGURES_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/layout_figures.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# After the clock tree the clocks are propagated, before it they are ideal.
if {[llength [get_cells -quiet {clkbuf_* clock_trunk_*}]]} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
} else {
  set clocking "ideal clocks"
}
puts "Layout figures of $database: slow corner, func mode, $parasitics, $clocking"

# CELLS
# Fill and decap cells are left out of every figure. Taps count as area only.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
figure "core area (um2)" [format %.1f $core_area]
figure "standard cell area (um2)" [format %.1f $cell_area]
figure "tap area (um2)" [format %.1f $tap_area]
figure "SRAM area (um2)" [format %.1f $macro_area]
figure "utilization (%)" [format %.1f $utilization]
figure "standard cells" $cells
figure "SLVT cells" $slvt
figure "SLVT share (%)" [format %.2f $share] "at most 25" [expr {$slvt <= 0.25 * $cells}]

# GRANT LOOP
# The same start and end points as placement's report and repair, with the word registers added
# to the requests.
set requests [get_cells {g_lane*lane_issue/request_bank* g_lane*lane_issue/request_word*}]
set arbiters [get_pins -of_objects [get_cells {g_bank*arbiter/*}] -filter "direction == output"]
set lane_registers {}
foreach pin [all_registers -data_pins] {
  if {[string match {g_lane*lane_issue/*} [get_full_name $pin]]} { lappend lane_registers $pin }
}
set sram_pins [get_pins {g_bank*sram/macro/addr_in* g_bank*sram/macro/ce_in}]
puts "Grant loop: [llength $requests] request registers, [llength $arbiters] arbiter outputs,\
      [llength $lane_registers] lane register inputs, [llength $sram_pins] SRAM pins"
if {![llength $requests] || ![llength $arbiters] || ![llength $lane_registers] || [llength $sram_pins] != 128} {
  error "grant loop end points not found"
}

set loop_slack {}
foreach {label targets} [list "into the lane registers" $lane_registers "into the SRAM address and enable" $sram_pins] {
  set path [lindex [find_timing_paths -from $requests -through $arbiters -to $targets -path_delay max \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no grant loop path $label"
  }
  set slack [get_property $path slack]
  lappend loop_slack $slack
  puts [format "  worst %-34s %7.1f ps  %s -> %s" $label $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst [tcl::mathfunc::min {*}$loop_slack]
figure "grant loop setup slack (ps)" [format %.1f $worst] "at least 120" [expr {$worst >= 120}]

# TABLE
if {[info exists ::env(VGU_FIGURES_TABLE)] && $::env(VGU_FIGURES_TABLE) ne ""} {
  set table [open $::env(VGU_FIGURES_TABLE) w]
  puts $table "# Generated by scripts/layout_figures.tcl from $database ($parasitics, $clocking)"
  puts $table "figure\tvalue\tlimit\tresult"
  foreach row $figures {
    puts $table [join $row "\t"]
  }
  close $table
}

if {$misses} {
  puts "layout figures: FAIL, $misses figures out of their limits"
  exit 1
}
puts "layout figures: PASS"
