# Delay and spread of the elastic buffers' Gray pointer buses at one corner
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_CORNER=slow openroad -no_init -no_splash -exit -threads 4 flow/report_gray.tcl
# FRLA_SPEF gives the corner's parasitics and FRLA_PATCH names a Tcl file sourced before the report.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/timing_corner.tcl

# OpenSTA finds no common period for 941 ps and 3000 ps. The 800 ps bound replaces the clock relation on
# every crossing path, so the warning says nothing here.
suppress_message STA 1010

set delay_limit 800.0
set spread_limit 250.0
set failures 0

proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

# Pointer widths from the RTL
set source [open $flow_dir/../rtl/frla_elastic_buffer.sv]
set rtl [read $source]
close $source
foreach side {wr rd} {
  if { ![regexp "logic\\s*\\\[(\\d+):0\\\]\\s*${side}_ptr_gray\\s*;" $rtl match msb] } {
    error "no declaration of ${side}_ptr_gray in the elastic buffer RTL"
  }
  set width($side) [expr {$msb + 1}]
}

# First synchronizer stages
# Each lane has a write pointer bus from rx_clkN into core_clk and a read pointer bus back.
set lanes {}
foreach port [get_ports rx_clk*] {
  if { [regexp {^rx_clk(\d+)$} [get_full_name $port] match lane] } {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
if { [llength $lanes] == 0 } {
  error "no rx_clk ports"
}

set stages [dict create]
foreach cell [get_cells -hierarchical *stage1*] {
  if { [regexp {^g_lane\[(\d+)\]\.u_elastic\.u_(wr|rd)_ptr_sync\.stage1\[(\d+)\]} [get_full_name $cell] \
          match lane side bit] } {
    dict lappend stages "$lane $side" [list $bit $cell]
  }
}

# Bits
# Delays leave out the clock trees, as the 800 ps bound does: each runs from the launch flop's clock pin to
# the D pin of the first stage. The max delay takes the late derate and the min delay the early one.
set bit_rows {}
set bus_rows {}
foreach lane $lanes {
  foreach side {wr rd} {
    set bus "lane $lane [expr {$side eq "wr" ? "write" : "read"}]"
    if { $side eq "wr" } {
      set launch_clock rx_clk$lane
      set capture_clock core_clk
    } else {
      set launch_clock core_clk
      set capture_clock rx_clk$lane
    }
    set found [expr {[dict exists $stages "$lane $side"] ? [dict get $stages "$lane $side"] : {}}]
    set bits [lsort -integer -unique [lmap entry $found {lindex $entry 0}]]
    set expected {}
    for {set bit 0} {$bit < $width($side)} {incr bit} {
      lappend expected $bit
    }
    if { [llength $found] != $width($side) || $bits ne $expected } {
      fail "$bus pointer has first stages for bits {$bits}, the RTL pointer has $width($side) bits"
    }

    set minimum {}
    set maximum {}
    foreach entry [lsort -integer -index 0 $found] {
      lassign $entry bit cell
      set capture [get_full_name $cell]
      set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      if { [llength $data_pin] != 1 || [llength $clock_pin] != 1 } {
        fail "$bus bit $bit: $capture has no D or CLK pin"
        continue
      }
      if { [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] ne $capture_clock } {
        fail "$bus bit $bit: $capture is not clocked by $capture_clock"
      }

      set starts [get_fanin -to $data_pin -startpoints_only -flat]
      if { [llength $starts] != 1 || [[lindex $starts 0] is_top_level_port] ||
           ![get_property [lindex $starts 0] is_register_clock] } {
        fail "$bus bit $bit: [llength $starts] startpoints reach $capture/D, not one flop"
        continue
      }
      set launch_pin [lindex $starts 0]
      set launch [get_full_name [$launch_pin instance]]
      if { [lmap clock [get_property $launch_pin clocks] {get_full_name $clock}] ne $launch_clock } {
        fail "$bus bit $bit: $launch is not clocked by $launch_clock"
      }
      if { ![string match "g_lane\\\[$lane\\\].u_elastic.*" $launch] } {
        fail "$bus bit $bit: launch flop $launch is outside the elastic buffer"
      }

      set edge [active_edge $launch_pin]
      if { $edge eq "" } {
        fail "$bus bit $bit: $launch has no clock-to-output arc"
        continue
      }
      set late_clock [get_property $launch_pin arrival_max_$edge]
      set early_clock [get_property $launch_pin arrival_min_$edge]
      set late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall]) - $late_clock}]
      set early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall]) - $early_clock}]

      set ends [find_timing_paths -from $launch_pin -to $data_pin -path_delay max]
      if { [llength $ends] != 1 || ![[lindex $ends 0] is_path_delay] } {
        fail "$bus bit $bit: no set_max_delay covers $launch to $capture"
        set slack ""
      } else {
        set slack [format %.1f [get_property [lindex $ends 0] slack]]
      }

      lappend minimum $early
      lappend maximum $late
      lappend bit_rows [list $bus $bit $early $late $slack $launch $capture]
    }

    if { [llength $maximum] == 0 } {
      lappend bus_rows [list $bus 0 {} {} {}]
      continue
    }
    set fastest [tcl::mathfunc::min {*}$minimum]
    set slowest [tcl::mathfunc::max {*}$maximum]
    lappend bus_rows [list $bus [llength $maximum] $fastest $slowest [expr {$slowest - $fastest}]]
  }
}

# Tables
puts ""
puts "Delay from the launch flop's clock pin to the D pin of the first synchronizer stage, in ps, without"
puts "clock latency. Min takes the early derate, max the late derate. Slack is that of the set_max_delay bound."
puts ""
puts [format "%-14s %3s %7s %7s %7s  %s" bus bit min max slack "launch -> first stage"]
foreach row $bit_rows {
  lassign $row bus bit early late slack launch capture
  puts [format "%-14s %3d %7.1f %7.1f %7s  %s -> %s" $bus $bit $early $late $slack $launch $capture]
}

puts ""
puts "Spread is the max delay of the slowest bit minus the min delay of the fastest bit."
puts ""
puts [format "%-14s %4s %7s %7s %7s" bus bits min max spread]
foreach row $bus_rows {
  lassign $row bus count fastest slowest spread
  if { $count == 0 } {
    puts [format "%-14s %4d %7s %7s %7s" $bus 0 - - -]
  } else {
    puts [format "%-14s %4d %7.1f %7.1f %7.1f" $bus $count $fastest $slowest $spread]
  }
}

# Verdicts
puts ""
foreach row $bus_rows {
  lassign $row bus count fastest slowest spread
  if { $count == 0 } {
    fail "$bus pointer: no bits measured"
    continue
  }
  set verdict [expr {$slowest <= $delay_limit ? "pass" : "FAIL"}]
  puts [format "%-4s %-14s delay  %6.1f ps, limit %.0f ps" $verdict $bus $slowest $delay_limit]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  set verdict [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]
  puts [format "%-4s %-14s spread %6.1f ps, limit %.0f ps" $verdict $bus $spread $spread_limit]
  if { $verdict eq "FAIL" } {
    incr failures
  }
}

if { $failures > 0 } {
  puts "report_gray: $failures failures at corner $::env(FRLA_CORNER)"
  exit 1
}
puts "report_gray: passed at corner $::env(FRLA_CORNER)"
exit 0
