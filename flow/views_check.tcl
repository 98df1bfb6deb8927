source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VGU_VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corners {slow typical fast}
set failures {}

# NETLIST
source $::env(VGU_ROOT)/flow/corner.tcl
read_netlist $views/$design.v $design
set ports [llength [[ord::get_db_block] getBTerms]]
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, $ports ports"

# ABSTRACT
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend failures "no macro $design in $design.lef"
} else {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  puts "abstract: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $signals signal pins"
  if {$signals != $ports} {
    lappend failures "$signals signal pins in the abstract, $ports ports in the netlist"
  }
}

# TIMING MODELS
foreach corner $corners {
  read_liberty $views/${design}_$corner.lib
  if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    lappend failures "no cell $design in ${design}_$corner.lib"
  }
}

# Delay at a load, by linear interpolation in a one-dimensional table
proc at_load {index values load} {
  set loads [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $delays] == 1} { return $delays }
  for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
  lassign [lrange $loads $i-1 $i] x0 x1
  lassign [lrange $delays $i-1 $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Each output's clock-to-output delay at a load, the later of rise and fall
proc clock_to_output {file load} {
  set delays {}
  set pin ""
  set type ""
  set table ""
  set index ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} { set type "" }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
    regexp {index_1\("([^"]+)"\)} $line -> index
    if {$type ne "rising_edge" || $table ni {cell_rise cell_fall}} continue
    if {![regexp {values\("([^"]+)"\)} $line -> values]} continue
    set delay [at_load $index $values $load]
    if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
      dict set delays $pin $delay
    }
  }
  close $channel
  return $delays
}

# CLOCK TO OUTPUT
# Compared at the 5 fF output load of the functional SDC
foreach corner $corners {
  set arcs($corner) [clock_to_output $views/${design}_$corner.lib 5]
  puts "$corner: [dict size $arcs($corner)] clock-to-output arcs"
}
if {![dict size $arcs(slow)]} {
  lappend failures "no clock-to-output arc in the slow model"
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $arcs(slow)]
set shown [concat [lrange $ranked 0 5] [lrange $ranked end-3 end]]
puts [format "%-28s %9s %9s %9s" "output (ps at 5 fF)" slow typical fast]
foreach {pin delay} $shown {
  if {[dict exists $arcs(typical) $pin] && [dict exists $arcs(fast) $pin]} {
    puts [format "%-28s %9.1f %9.1f %9.1f" $pin $delay [dict get $arcs(typical) $pin] [dict get $arcs(fast) $pin]]
  }
}
set reversed 0
foreach {pin delay} $ranked {
  foreach corner {typical fast} {
    if {![dict exists $arcs($corner) $pin]} {
      lappend failures "$pin has no clock-to-output arc in the $corner model"
    }
  }
  if {[dict exists $arcs(fast) $pin] && [dict get $arcs(fast) $pin] >= $delay} {
    incr reversed
    if {$reversed <= 5} {
      puts [format "fast not below slow at %s: %.1f ps against %.1f ps" $pin [dict get $arcs(fast) $pin] $delay]
    }
  }
}
if {$reversed} {
  lappend failures "$reversed outputs are no faster in the fast model than in the slow one"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  utl::error FLW 985 "views check failed"
}
puts "PASS: views check"
