read_db $::env(VGU_POWER_DB)
set block [ord::get_db_block]

proc unit_of_name {name} {
  foreach {pattern unit} {
    {^g_lane\\?\[[0-9]+\\?\]\.lane_issue/} "lane windows"
    {^g_lane\\?\[[0-9]+\\?\]\.reorder/} "reorder buffers"
    {^g_bank\\?\[[0-9]+\\?\]\.arbiter/} "arbiters"
    {^g_bank\\?\[[0-9]+\\?\]\.sram/} "SRAMs"
    {^read_crossbar/} "read crossbar"
    {^fill/} "fill"
    {^g_write\\?\[[0-9]+\\?\]\.write_queue/} "write queues"
    {^command/} "command"
    {^pass_sequencer/} "pass sequencer"
    {^request_match/} "request match"
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  return ""
}

proc is_clock_cell {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A cell that the tools put at the top (port, repair and clock buffers) takes the unit of the first
# named cell that it drives, through other such cells.
proc driven_unit {inst} {
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 64} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set seen [$current getName] 1
    foreach term [$current getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set unit [unit_of_name [$next getName]]
        if {$unit ne ""} { return $unit }
        if {![dict exists $seen [$next getName]]} { lappend queue $next }
      }
      foreach bterm [[$term getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return "ports" }
      }
    }
  }
  return "top"
}

# UNIT AND CLASS OF EVERY INSTANCE
set out [open $::env(VGU_POWER_UNITS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  set clock [is_clock_cell $inst]
  if {[[$inst getMaster] isBlock]} {
    set class SRAM
  } elseif {[string match TAPCELL* $master] || $type eq "ENDCAP"} {
    set class taps
  } elseif {[string match FILLER* $master]} {
    set class fillers
  } elseif {[string match ICG* $master]} {
    set class "clock gates"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set class flops
  } elseif {$clock} {
    set class "clock buffers"
  } elseif {[string match hold* $name] || [string match HB* $master]} {
    set class "hold buffers"
  } elseif {[string match BUF* $master]} {
    set class "data buffers"
  } elseif {[string match INV* $master]} {
    set class inverters
  } elseif {[string match TIE* $master]} {
    set class ties
  } else {
    set class "other logic"
  }
  if {$clock || $class eq "clock gates"} {
    set unit "clock tree"
  } else {
    set unit [unit_of_name $name]
    if {$unit eq ""} { set unit [driven_unit $inst] }
  }
  puts $out [join [list [string map {\\ {}} $name] $master $unit $class] \t]
}
close $out
