# Insertion delay and skew of every clock tree at one corner
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_CORNER=slow openroad -no_init -no_splash -exit -threads 4 flow/report_clock_tree.tcl
# FRLA_SPEF gives the corner's parasitics and FRLA_PATCH names a Tcl file sourced before the report.

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

set skew_limit 80.0
set insertion_limit 350.0
set failures 0

proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

# Macro masters by name
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}

# Sinks and latencies
# Every register and macro clock pin is a sink. Clock gates are not registers to OpenSTA, so the registers
# behind them are the sinks. A pin's rise arrival counts from the clock's rise edge unless the tree inverts
# it, and an inverting tree shows as a fall arrival earlier than the rise arrival at the same pin.
set rows {}
if { [llength [all_clocks]] == 0 } {
  fail "no clocks are defined"
}
foreach clock [lsort [lmap clock_object [all_clocks] {get_full_name $clock_object}]] {
  set clock_object [get_clocks $clock]
  if { ![get_property $clock_object is_propagated] } {
    fail "$clock is not a propagated clock"
    continue
  }
  lassign [$clock_object waveform] rise_time fall_time
  set edge_time(rise) [sta::time_sta_ui $rise_time]
  set edge_time(fall) [sta::time_sta_ui $fall_time]

  set sinks [all_registers -clock_pins -clock $clock]
  set count 0
  set macros 0
  set early {}
  set late {}
  set macro_late {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if { [llength [get_property $pin clocks]] != 1 } {
      fail "$name is on several clocks"
      continue
    }
    set edge [active_edge $pin]
    if { $edge eq "" } {
      fail "$name has no setup or clock-to-output arc"
      continue
    }
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    set source_edge [expr {[get_property $pin arrival_max_$other] < [get_property $pin arrival_max_$edge] ? $other : $edge}]
    lappend early [list [expr {[get_property $pin arrival_min_$edge] - $edge_time($source_edge)}] $name]
    lappend late [list [expr {[get_property $pin arrival_max_$edge] - $edge_time($source_edge)}] $name]
    incr count
    if { [get_property [$pin instance] ref_name] in $macro_masters } {
      incr macros
      lappend macro_late [lindex $late end 0]
    }
  }
  if { $count == 0 } {
    fail "$clock has no sinks"
    continue
  }

  set early [lsort -real -index 0 $early]
  set late [lsort -real -index 0 $late]
  set minimum [lindex $early 0 0]
  set maximum [lindex $late end 0]
  set late_skew [expr {$maximum - [lindex $late 0 0]}]
  set macro_range {}
  if { $macros > 0 } {
    set macro_range [list [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
  }
  lappend rows [list $clock $count $macros $minimum $maximum [expr {$maximum - $minimum}] $late_skew \
                  [lindex $early 0 1] [lindex $late end 1] $macro_range]
}

# Registers or macros that no clock reaches
set unclocked 0
set clocked_macros 0
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
  } elseif { [get_property [$pin instance] ref_name] in $macro_masters } {
    incr clocked_macros
  }
}
if { $unclocked > 0 } {
  fail "$unclocked register or macro clock pins are on no clock"
}
if { $clocked_macros != $macro_count } {
  fail "$clocked_macros macro clock pins are on a clock, for $macro_count macros"
}

# Table
puts ""
puts "Latency is the clock arrival at a sink from the clock port, in ps. Min is the earliest sink with the early"
puts "derate and max the latest sink with the late derate. Skew is the spread of the sinks with the late derate"
puts "on both, which is the tree's own spread. Min to max, which adds the 5% derate on each side, is given for"
puts "information. Insertion is max."
puts ""
puts [format "%-10s %6s %6s %8s %8s %10s %8s" clock sinks macros min max "min to max" skew]
foreach row $rows {
  puts [format "%-10s %6d %6d %8.1f %8.1f %10.1f %8.1f" {*}[lrange $row 0 6]]
}
puts ""
foreach row $rows {
  lassign $row clock count macros minimum maximum skew late_skew first last macro_range
  puts "$clock earliest sink $first"
  puts "$clock latest sink   $last"
  if { $macro_range ne "" } {
    puts [format "%s macro clock pins %.1f to %.1f ps, late derate" $clock {*}$macro_range]
  }
}

# Verdicts
puts ""
foreach row $rows {
  lassign $row clock count macros minimum maximum spread skew
  set verdict [expr {$maximum <= $insertion_limit ? "pass" : "FAIL"}]
  puts [format "%-4s %-9s insertion %6.1f ps, limit %.0f ps" $verdict $clock $maximum $insertion_limit]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "%-4s %-9s skew      %6.1f ps, limit %.0f ps" $verdict $clock $skew $skew_limit]
  if { $verdict eq "FAIL" } {
    incr failures
  }
}

if { $failures > 0 } {
  puts "report_clock_tree: $failures failures at corner $::env(FRLA_CORNER)"
  exit 1
}
puts "report_clock_tree: passed at corner $::env(FRLA_CORNER)"
exit 0
