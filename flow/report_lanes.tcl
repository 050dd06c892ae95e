# Paths between the lane clocks, and the bounded lane crossings, at one corner
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_CORNER=slow FRLA_SPEF=... openroad -no_init -no_splash -exit flow/report_lanes.tcl

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

# The 800 ps bound replaces the clock relation on every crossing path, so the missing common period says nothing.
suppress_message STA 1010

set failures 0
proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

proc end_pins { path_ends } {
  lsort -unique [lmap path_end $path_ends {get_full_name [get_property $path_end endpoint]}]
}

set lane_clocks [lsort [lmap clock [get_clocks rx_clk*] {get_full_name $clock}]]
if { [llength $lane_clocks] != 4 } {
  fail "found lane clocks {$lane_clocks}, not four"
}
set many 1000000

# Clock groups as read
set written [file join $::env(TMPDIR) report_lanes_[pid].sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text " " text
set groups [regexp -all -inline -line {^set_clock_groups.*$} $text]
file delete $written
puts ""
puts "clock groups: [llength $groups]"
foreach line $groups {
  puts "  $line"
}

# Crossings
# Every path between core_clk and a lane clock must end under the 800 ps bound, with no hold check.
puts ""
puts [format "%-9s %-9s %-9s %9s %9s %10s" from to delay bounded other "worst slack"]
set bounded_pins {}
foreach lane_clock $lane_clocks {
  foreach {from to} [list $lane_clock core_clk core_clk $lane_clock] {
    set setup [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count $many -endpoint_path_count 1]
    set bounded {}
    set other {}
    foreach path_end $setup {
      if { [$path_end is_path_delay] } {
        lappend bounded $path_end
      } else {
        lappend other $path_end
      }
    }
    set worst [expr {[llength $bounded] ? [format %.1f [tcl::mathfunc::min {*}[lmap path_end $bounded {get_property $path_end slack}]]] : "-"}]
    puts [format "%-9s %-9s %-9s %9d %9d %10s" $from $to max [llength $bounded] [llength $other] $worst]
    if { [llength $bounded] == 0 } {
      fail "no bounded path from $from to $to"
    }
    if { [llength $other] > 0 } {
      fail "[llength $other] paths from $from to $to are timed by the clock relation, not the bound"
    }
    foreach pin [end_pins $bounded] {
      lappend bounded_pins "$from $to $pin"
    }

    set hold [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                -group_path_count $many -endpoint_path_count 1]
    puts [format "%-9s %-9s %-9s %9s %9d" $from $to min - [llength $hold]]
    if { [llength $hold] > 0 } {
      fail "[llength $hold] hold checks from $from to $to"
    }
  }
}

# Pairs of lane clocks
# A clock group hides its paths even from -unconstrained, so when the constraints hold one, the pairs are counted
# again with the groups lifted, which shows whether any path exists at all.
proc count_pairs { label } {
  puts ""
  puts "lane clock pairs, $label"
  puts [format "%-9s %-9s %9s %9s" from to max min]
  foreach from $::lane_clocks {
    foreach to $::lane_clocks {
      if { $from eq $to } {
        continue
      }
      foreach delay {max min} {
        set count($delay) [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
          -path_delay $delay -unconstrained -group_path_count $::many -endpoint_path_count 1]]
        if { $count($delay) > 0 } {
          fail "$count($delay) $delay paths from $from to $to, $label"
        }
      }
      puts [format "%-9s %-9s %9d %9d" $from $to $count(max) $count(min)]
    }
  }
}

count_pairs "as read"
if { [llength $groups] > 0 } {
  foreach line $groups {
    if { ![regexp {\s-name\s+(\S+)} $line match name] } {
      fail "no name in: $line"
      continue
    }
    unset_clock_groups -asynchronous -name $name
  }
  count_pairs "without clock groups"
}

# Bounded endpoints
puts ""
puts "bounded crossing endpoints: [llength $bounded_pins]"
foreach entry [lsort $bounded_pins] {
  puts "  $entry"
}

if { $failures > 0 } {
  puts "report_lanes: $failures failures at corner $::env(FRLA_CORNER)"
  exit 1
}
puts "report_lanes: passed at corner $::env(FRLA_CORNER)"
exit 0
