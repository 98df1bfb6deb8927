source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_start [clock seconds]
set ::eco_round $::env(VGU_ECO_ROUND)
set ::eco_report $::env(REPORTS_DIR)/5_4_eco_round$::eco_round.rpt

# Setup and hold WNS, TNS and failing endpoints at each corner, with the slew, capacitance and
# cell counts, kept for the table at the end
proc eco_figures {label} {
  puts "\nECO figures, $label"
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      # A new search frees the paths of the last one, so the slack is taken at once.
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0] slack]
      set endpoints [dict create]
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
          dict set endpoints $name $slack
        }
      }
      set tns [tcl::mathop::+ 0.0 {*}[dict values $endpoints]]
      set check [dict get {max setup min hold} $delay]
      dict set ::eco_figures $label "$check WNS $corner" [format %.1f $worst]
      dict set ::eco_figures $label "$check TNS $corner" [format %.1f $tns]
      dict set ::eco_figures $label "$check endpoints below zero $corner" [dict size $endpoints]
    }
    set file $::env(REPORTS_DIR)/5_4_eco_slew_${label}_$corner.rpt
    report_check_types -max_slew -max_capacitance -scenes $corner -violators -digits 1 > $file
    set stream [open $file]
    set violations [regexp -all {\(VIOLATED\)} [read $stream]]
    close $stream
    dict set ::eco_figures $label "slew and capacitance violations $corner" $violations
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} { incr cells }
  }
  dict set ::eco_figures $label cells $cells
  dict for {name value} [dict get $::eco_figures $label] {
    puts [format "  %-42s %s" $name $value]
  }
}

# A cell's master without its threshold flavour: the flavours of a cell share one layout.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} footprint
  return $footprint
}

# No endpoint below zero and no slew or capacitance violation at any corner
proc eco_clean {label} {
  dict for {name value} [dict get $::eco_figures $label] {
    if {([string match {* endpoints below zero *} $name] || [string match {slew and capacitance *} $name])
        && $value != 0} {
      return 0
    }
  }
  return 1
}

# DESIGN
# Each round reads 5_4_eco_in, which the Makefile sets to the routed database as it came from the
# route stage for the first round, and to the last round's output after that.
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
source $::env(VGU_ROOT)/flow/final_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# TIMING BEFORE
# The first round's SPEF comes from flow/eco_extract.tcl in a session of its own, because
# extract_parasitics rewrites every wire in ordered form, and the router then finds about a million
# violations in the rewritten wires; a later round reads the SPEF that the round before extracted
# after it had written its database. The routed SDC is kept as it is: its port delays refer to
# register clock pins, and OpenSTA crashes once such a delay is replaced, as it would be if the
# flow SDC were sourced on top.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
set_propagated_clock [all_clocks]
eco_figures before
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
set ::eco_time(before) [expr {[clock seconds] - $::eco_start}]

# A round that finds nothing to repair writes its report and ends; the Makefile then keeps its input.
if {[eco_clean before]} {
  set stream [open $::eco_report w]
  puts $stream "ECO round $::eco_round of the routed database, written by flow/eco.tcl"
  puts $stream "Extracted parasitics (OpenRCX), propagated clocks, flow SDC; slack in ps\n"
  dict for {name value} [dict get $::eco_figures before] {
    puts $stream [format "%-42s %10s" $name $value]
  }
  puts $stream "\nECO STATE clean before repair"
  close $stream
  puts "\n[exec cat $::eco_report]"
  exit
}

# CELLS AND NETS AS ROUTED
# A net is rerouted when its pins change or move, so the masters, places and pins are kept here.
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# ROUTING SETUP
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SCAN PORT BUFFERS
# A scan port must meet a buffer, never logic. buffer_ports passes over ports that already have one
# load or driver, so each port is checked and buffered here.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_in\[*} $port] && ![string match {scan_out\[*} $port]} continue
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set is_buffer [expr {[string match BUF* $master] || [string match HB* $master]}]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$is_buffer} { set buffered 0 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer} { set buffered 0 }
  }
  if {$buffered} continue
  set stem [string map {[ _ ] {}} $port]
  set loads [get_ports $port]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  }
  insert_buffer -buffer_cell $::env(VGU_ECO_PORT_BUFFER) -load_pins $loads -buffer_name port_buffer_$stem \
    -net_name port_$stem
  utl::info FLW 970 "buffer on $port"
  incr port_buffers
}

# REPAIR
# Pins over the slew or capacitance limit get their net's driver upsized, one drive step a pass, by
# replace_cell, which keeps the net's extracted parasitics. repair_design was used first: in r13 the
# nets that it changed lost their extracted wires in the timing that setup repair then saw (EST-0027),
# the fill's worst path read as met and was left alone, and 25 pins were still over the limit once
# routed. Clock nets are left to the tree.
proc eco_drive {name} {
  if {![regexp {^(.+)x([0-9]+)(p([0-9]+))?f?_ASAP7_75t_(SL|L|R)$} $name -> stem whole - frac vt]} { return {} }
  return [list $stem $vt [expr {$frac eq "" ? double($whole) : double("$whole.$frac")}]]
}

proc eco_stronger {inst} {
  set drive [eco_drive [[$inst getMaster] getName]]
  if {$drive eq ""} { return "" }
  lassign $drive stem vt strength
  set terms [lsort [lmap term [[$inst getMaster] getMTerms] { $term getName }]]
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [eco_drive [$master getName]]
      if {$other eq "" || [lindex $other 0] ne $stem || [lindex $other 1] ne $vt} continue
      set other_strength [lindex $other 2]
      if {$other_strength <= $strength || $other_strength >= $best_strength} continue
      if {[lsort [lmap term [$master getMTerms] { $term getName }]] ne $terms} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$master getName]]} { set barred 1 }
      }
      if {$barred} continue
      set best [$master getName]
      set best_strength $other_strength
    }
  }
  return $best
}

proc eco_slew_drivers {} {
  set drivers [dict create]
  foreach corner $::env(CORNERS) {
    set file $::env(REPORTS_DIR)/5_4_eco_slew_pass.rpt
    report_check_types -max_slew -max_capacitance -scenes $corner -violators > $file
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
      if {![string match {*(VIOLATED)*} $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} continue
      # Names are matched through the timer's objects: the database's names carry escaped brackets.
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] [list [sta::sta_to_db_inst $cell] $cell $net]
      }
    }
  }
  return $drivers
}

# A net whose driver is already the strongest of its kind (the fill's broadcast nets, with over 100
# loads behind a BUFx24 in r13) has its loads split by place into groups of at most
# VGU_ECO_SPLIT_LOADS, each behind a buffer at the group's centre. The new nets have no extracted
# wires in this session; the next round reads them as routed.
proc eco_split {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    lappend loads [list $pin $x $y]
  }
  set size $::env(VGU_ECO_SPLIT_LOADS)
  set groups [expr {int(ceil([llength $loads] / double($size)))}]
  if {$groups < 2} { return 0 }
  # Bands by x, so that a group is a compact patch of the loads.
  set loads [lsort -real -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set members [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $members { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 1 }]] / [llength $members] / $dbu}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 2 }]] / [llength $members] / $dbu}]
    set stem "eco_split_[incr ::eco_split_count]"
    insert_buffer -buffer_cell $::env(VGU_ECO_SPLIT_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name $stem -net_name ${stem}_net
  }
  return $groups
}

set ::eco_split_count 0
set slew_upsized 0
set slew_split 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set drivers [eco_slew_drivers]
  if {![dict size $drivers]} break
  set changed 0
  dict for {name driver} $drivers {
    lassign $driver inst cell net
    set stronger [eco_stronger $inst]
    if {$stronger eq ""} {
      set buffers [eco_split $net]
      if {$buffers} {
        utl::info FLW 979 "loads of $name ([[$inst getMaster] getName]) split behind $buffers buffers"
        incr slew_split
        incr changed
      } else {
        utl::warn FLW 977 "no stronger cell and no split for $name ([[$inst getMaster] getName]) on a slew or capacitance miss"
      }
      continue
    }
    replace_cell $cell $stronger
    incr slew_upsized
    incr changed
  }
  utl::info FLW 978 "slew pass $pass: [dict size $drivers] drivers of pins over the limit, $changed upsized"
  if {!$changed} break
}

# Setup is repaired by sizing, threshold swaps and pin swaps only. In r13's first round the buffers
# and clones that setup repair added were routed around what was already there, and the worst
# path ended 13 ps worse than before (a clone 150 ps of wire away from its driver), while sizing
# works on wires whose parasitics are extracted.
repair_timing -setup -setup_margin $::env(VGU_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(VGU_ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# HOLD LEFTOVERS
# repair_timing -hold leaves a few endpoints below zero in every pass (RSZ-0064). Each of them gets
# one delay cell in front of it, where setup allows.
set hold_cells 0
set leftovers [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    dict set leftovers [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
}
dict for {name pin} $leftovers {
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $::env(VGU_ECO_HOLD_CELL_SETUP)} {
    utl::warn FLW 971 "hold at $name left alone, setup slack [format %.1f $setup_slack] ps"
    continue
  }
  incr hold_cells
  insert_buffer -buffer_cell $::env(VGU_ECO_HOLD_CELL) -load_pins $pin \
    -buffer_name hold_delay_$hold_cells -net_name hold_delay_net_$hold_cells
}
utl::info FLW 972 "$hold_cells delay cells on hold endpoints that repair left"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The grant loop bound that PRE_GLOBAL_ROUTE_TCL set for the repairs is released, so that the
# figures after routing are against the clock alone, as those before (r14's first round read the
# loop's -17.5 ps against the bound as a setup miss).
grant_loop_release

# LEGALIZATION
# Only new and resized cells may move. The others are locked while they are legalized, and their
# status is restored afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
  set master_before [lindex [dict get $cells_before [$inst getName]] 0]
  if {[eco_footprint $master_before] ne [eco_footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  set before [dict get $cells_before $name]
  if {[list [eco_footprint [lindex $before 0]] {*}[lrange $before 1 end]] ne $now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} { set changed 1 }
  }
  if {!$changed || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 975 "[dict size $changed_cells] cells new, moved or resized (threshold swaps aside); wires of $rerouted nets removed"

# CLOCK RULE
# The clock rule keeps the default width at double spacing. A database routed under an earlier
# rule of double width (r13: M4.W.3 and M5.W.3 markers and Rect Only router markers on its nets)
# gets the rule's widths set back to each layer's default, and its nets are routed again.
set ndr_nets 0
set rule [$block findNonDefaultRule clock_trunk]
if {$rule ne "NULL"} {
  set widened 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] > [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      incr widened
    }
  }
  if {$widened} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr ndr_nets
    }
    utl::info FLW 976 "clock rule width set to the default on $widened layers; wires of $ndr_nets nets removed"
  }
}
global_route -end_incremental
set ::eco_time(repair) [expr {[clock seconds] - $::eco_start}]

# DETAILED ROUTING
# The flow's own settings, with the instance names kept apart from net names. Each iteration still
# covers the whole die (the first took 22 minutes on r10 with 327 cells changed), and the
# iterations are fewer than the flow's because the route starts from a clean layout.
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(VGU_ECO_ROUTE_ITERATIONS) \
  -verbose 1]
set route_log $::env(LOG_DIR)/5_4_eco_route.log

# A routed neighbour's pin can be left without an access point (DRT-1231), even on a net that the
# ECO did not touch. The wires of the nets named are then removed too, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
  set stream [open $route_log]
  set lines [split [read $stream] \n]
  close $stream
  set stuck {}
  foreach line [lsearch -all -inline $lines {*DRT-1231*}] {
    foreach word [split $line " "] {
      set word [string trim $word ".,:;()"]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
          set net [[$inst findITerm $term_name] getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend stuck [$net getName]
      }
    }
  }
  if {![llength $stuck] || $attempt == 3} {
    error "detailed routing failed: $message"
  }
  utl::warn FLW 974 "pins without access on [llength $stuck] nets, rerouted: [join $stuck]"
}

# ANTENNAS
# Long nets that were rerouted can break the antenna rules again, so repair and routing are
# repeated before the fillers go in.
for {set pass 1} {$pass <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
  if {![repair_antennas]} break
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "unrouted nets after the ECO"
}
set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set ::eco_markers [regexp -all {violation type} [read $stream]]
close $stream
set ::eco_time(route) [expr {[clock seconds] - $::eco_start}]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# TIMING AFTER
# Extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_figures after
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
set ::eco_time(total) [expr {[clock seconds] - $::eco_start}]

# REPORT
set stream [open $::eco_report w]
puts $stream "ECO round $::eco_round of the routed database, written by flow/eco.tcl"
puts $stream "Extracted parasitics (OpenRCX), propagated clocks, flow SDC; slack in ps\n"
puts $stream [format "%-42s %10s %10s" figure before after]
dict for {name value} [dict get $::eco_figures before] {
  puts $stream [format "%-42s %10s %10s" $name $value [dict get $::eco_figures after $name]]
}
puts $stream ""
puts $stream [format "%-42s %10d" "cells added" \
  [expr {[dict get $::eco_figures after cells] - [dict get $::eco_figures before cells]}]]
puts $stream [format "%-42s %10d" "scan port buffers" $port_buffers]
puts $stream [format "%-42s %10d" "drivers upsized for slew or capacitance" $slew_upsized]
puts $stream [format "%-42s %10d" "nets split for slew or capacitance" $slew_split]
puts $stream [format "%-42s %10d" "delay cells on hold leftovers" $hold_cells]
puts $stream [format "%-42s %10d" "cells new, moved or resized (not by threshold)" [dict size $changed_cells]]
puts $stream [format "%-42s %10d" "routed nets whose wires the stage removed" $rerouted]
puts $stream [format "%-42s %10d" "clock nets rerouted at the default width" $ndr_nets]
puts $stream [format "%-42s %10d" "router markers after routing" $::eco_markers]
puts $stream [format "%-42s %10d" "detailed route attempts" $attempt]
puts $stream [format "%-42s %10.1f" "minutes to the first report" [expr {$::eco_time(before) / 60.0}]]
puts $stream [format "%-42s %10.1f" "minutes to the end of repair" [expr {$::eco_time(repair) / 60.0}]]
puts $stream [format "%-42s %10.1f" "minutes to the end of routing" [expr {$::eco_time(route) / 60.0}]]
puts $stream [format "%-42s %10.1f" "minutes in all" [expr {$::eco_time(total) / 60.0}]]
puts $stream "\nECO STATE [expr {[eco_clean after] ? "clean" : "open"}] after routing"
close $stream
puts "\n[exec cat $::eco_report]"
