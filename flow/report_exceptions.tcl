# Endpoints and worst slack under each timing exception of one mode, at one corner
# Run: FRLA_ODB=... FRLA_SDC=constraints/frla_MODE.sdc FRLA_MODE=func|shift FRLA_CORNER=slow|fast FRLA_SPEF=...
#   openroad -no_init -no_splash -exit -threads 4 flow/report_exceptions.tcl
# FRLA_ENDPOINTS=FILE also lists the endpoints of each row and the timed ones, a line each.

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

# The crossing bounds replace the clock relation, so the missing common period of 941 and 3000 ps says nothing.
suppress_message STA 1010

set failures 0
proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

if { [info exists ::env(FRLA_MODE)] } {
  set mode $::env(FRLA_MODE)
} else {
  regexp {frla_(\w+)\.sdc$} $::env(FRLA_SDC) match mode
}
if { ![info exists mode] || $mode ni {func shift} } {
  error "no mode func or shift from FRLA_MODE or the name of $::env(FRLA_SDC)"
}
set many 1000000

# Expected exceptions
# Rows are those of the exception table in the constraints document. Exceptions between clocks are split into
# one entry for each pair of clocks, because write_sdc may merge the four lanes into one command.
set reset_ports "{core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}"
set expected {}
foreach lane {0 1 2 3} {
  lappend expected 1 "set_max_delay 800 -ignore_clock_latency -from rx_clk$lane -to core_clk"
  lappend expected 2 "set_false_path -hold -from rx_clk$lane -to core_clk"
  lappend expected 3 "set_max_delay 800 -ignore_clock_latency -from core_clk -to rx_clk$lane"
  lappend expected 4 "set_false_path -hold -from core_clk -to rx_clk$lane"
}
lappend expected 5 "set_max_delay 800 -ignore_clock_latency -from $reset_ports -to {all_registers all_outputs}"
lappend expected 6 "set_false_path -hold -from $reset_ports -to {all_registers all_outputs}"
if { $mode eq "func" } {
  lappend expected 7 "set_case_analysis 0 scan_en" 8 "set_case_analysis 0 test_mode"
} else {
  lappend expected 9 "set_case_analysis 1 scan_en" 10 "set_case_analysis 1 test_mode"
}

# Constraints as OpenSTA resolved them
set written [file join $::env(TMPDIR) report_exceptions_[pid].sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
regsub -all {\\\n\s*} $text " " text

set settings {
  current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_units
}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_clock_groups set_disable_timing}

proc names { objects } {
  lsort [lmap object $objects {get_property $object full_name}]
}

proc braced { items } {
  expr {[llength $items] == 1 ? [lindex $items 0] : "{$items}"}
}

# The reset bounds end at every register and output, which the key names as such
set register_ends [names [concat [all_registers] [all_outputs]]]
proc ends_key { objects } {
  set objects [names $objects]
  expr {$objects eq $::register_ends ? "{all_registers all_outputs}" : [braced $objects]}
}

# Each exception command is evaluated with its own arguments, so that the objects are those the timer holds.
proc parse { command arguments } {
  set entry [dict create command $command flags {} value {} from {} to {} through {} groups {} name {} objects {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        dict lappend entry [string range $word 1 end] {*}[concat {*}[lindex $arguments [incr index]]]
      }
      -group {
        dict lappend entry groups [concat {*}[lindex $arguments [incr index]]]
      }
      -name {
        dict set entry name [lindex $arguments [incr index]]
      }
      default {
        if { [string match -* $word] && ![string is double -strict $word] } {
          dict lappend entry flags $word
        } elseif { [dict get $entry value] eq "" } {
          dict set entry value $word
        } else {
          dict lappend entry objects {*}[concat {*}$word]
        }
      }
    }
  }
  return $entry
}

namespace eval capture {}
foreach command $exception_commands {
  proc capture::$command { args } "return \[::parse $command \$args\]"
}

proc is_clock_list { objects } {
  expr {[llength $objects] > 0 && [llength [lsearch -all -not -glob $objects *_p_Clock]] == 0}
}

set entries {}
foreach line [split $text \n] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  regexp {^(\S+)} $line match command
  if { $command in $settings } {
    continue
  }
  if { $command ni $exception_commands } {
    fail "unparsed line in the constraints as read: [string range $line 0 100]"
    continue
  }
  set entry [namespace eval capture $line]
  dict set entry line $line
  set flags [lsort [dict get $entry flags]]
  set value [expr {[string is double -strict [dict get $entry value]] ? [format %g [dict get $entry value]] : [dict get $entry value]}]
  switch -- $command {
    set_case_analysis {
      foreach name [names [dict get $entry objects]] {
        lappend entries [dict replace $entry key "set_case_analysis $value $name" pins [get_ports $name]]
      }
    }
    set_clock_groups {
      set key "set_clock_groups $flags"
      foreach group [dict get $entry groups] {
        append key " -group [braced [names $group]]"
      }
      lappend entries [dict replace $entry key $key]
    }
    default {
      set from [dict get $entry from]
      set to [dict get $entry to]
      if { [dict get $entry through] ne "" } {
        fail "no review for -through in: $line"
        continue
      }
      # Clock to clock, one entry a pair
      if { [is_clock_list $from] && [is_clock_list $to] } {
        foreach from_clock $from {
          foreach to_clock $to {
            set key [string trim "$command $value $flags -from [get_property $from_clock full_name] -to [get_property $to_clock full_name]"]
            regsub -all {\s+} $key " " key
            lappend entries [dict replace $entry key $key from [list $from_clock] to [list $to_clock]]
          }
        }
      } else {
        set key "$command $value $flags"
        if { $from ne "" } {
          append key " -from [ends_key $from]"
        }
        if { $to ne "" } {
          append key " -to [ends_key $to]"
        }
        regsub -all {\s+} [string trim $key] " " key
        lappend entries [dict replace $entry key $key]
      }
    }
  }
}

# Rows
set row_of [dict create]
foreach {row key} $expected {
  dict set row_of $key $row
}
set found {}
foreach entry $entries {
  set key [dict get $entry key]
  if { ![dict exists $row_of $key] } {
    fail "exception not in the review: $key"
    continue
  }
  lappend found $key
}
foreach {row key} $expected {
  if { $key ni $found } {
    fail "exception $row missing in mode $mode: $key"
  }
}

proc path_query { entry } {
  set query {}
  if { [dict get $entry from] ne "" } {
    lappend query -from [dict get $entry from]
  }
  if { [dict get $entry to] ne "" } {
    lappend query -to [dict get $entry to]
  }
  return $query
}

proc endpoints { path_ends } {
  lsort -unique [lmap path_end $path_ends {get_full_name [get_property $path_end endpoint]}]
}

proc worst { path_ends } {
  if { [llength $path_ends] == 0 } {
    return -
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]]
}

# Endpoint lists, for a comparison of two constraint sets or databases
if { [info exists ::env(FRLA_ENDPOINTS)] && $::env(FRLA_ENDPOINTS) ne "" } {
  set endpoint_list [open $::env(FRLA_ENDPOINTS) w]
} else {
  set endpoint_list ""
}
proc listed { row pins } {
  if { $::endpoint_list ne "" } {
    foreach pin $pins {
      puts $::endpoint_list "$row $pin"
    }
  }
}

# Coverage
# A max delay covers the endpoints of the paths that it bounds, with their slack. A false path, a clock group and a
# case analysis leave no path to report, so each is lifted for a moment and the paths it removes are counted;
# a case analysis covers the endpoints that its port reaches.
set results {}
foreach entry $entries {
  set key [dict get $entry key]
  if { ![dict exists $row_of $key] } {
    continue
  }
  set row [dict get $row_of $key]
  switch -- [dict get $entry command] {
    set_max_delay {
      set path_ends [find_timing_paths {*}[path_query $entry] -path_delay max -group_path_count $many -endpoint_path_count 1]
      set bounded [lsearch -all -inline -exact -not [lmap path_end $path_ends {
        expr {[$path_end is_path_delay] ? $path_end : ""}}] ""]
      if { [llength $bounded] != [llength $path_ends] } {
        fail "[expr {[llength $path_ends] - [llength $bounded]}] paths under '$key' are not bounded by it"
      }
      set count [llength [endpoints $bounded]]
      set slack [worst $bounded]
      set kind path
      listed $row [endpoints $bounded]
    }
    set_false_path {
      set kind path
      set slack "not checked"
      set count ""
    }
    set_case_analysis {
      set count [llength [get_fanout -from [dict get $entry pins] -endpoints_only -flat -trace_arcs all]]
      set slack "held constant"
      set kind case
    }
    set_clock_groups {
      set count ""
      set slack "-"
      set kind group
    }
  }
  lappend results [list $row $key $kind $count $slack $entry]
}

# Lifted exceptions
set lifted [lsort -unique [lmap result $results {
  expr {[dict get [lindex $result 5] command] in {set_false_path set_clock_groups} ? [dict get [lindex $result 5] line] : ""}}]]
foreach line [lsearch -all -inline -not -exact $lifted ""] {
  set entry [namespace eval capture $line]
  if { [dict get $entry command] eq "set_false_path" } {
    unset_path_exceptions -hold {*}[path_query $entry]
  } else {
    unset_clock_groups -asynchronous -name [dict get $entry name]
  }
  for {set index 0} {$index < [llength $results]} {incr index} {
    lassign [lindex $results $index] row key kind count slack result_entry
    if { [dict get $result_entry line] ne $line } {
      continue
    }
    if { $kind eq "path" } {
      set path_ends [find_timing_paths {*}[path_query $result_entry] -path_delay min -unconstrained \
                       -group_path_count $many -endpoint_path_count 1]
      set count [llength [endpoints $path_ends]]
      listed $row [endpoints $path_ends]
    } else {
      set pins {}
      foreach from_group [dict get $result_entry groups] {
        foreach to_group [dict get $result_entry groups] {
          if { $from_group ne $to_group } {
            lappend pins {*}[endpoints [find_timing_paths -from $from_group -to $to_group -path_delay min_max \
                                          -unconstrained -group_path_count $many -endpoint_path_count 1]]
          }
        }
      }
      set count [llength [lsort -unique $pins]]
    }
    lset results $index 3 $count
  }
  eval $line
}

# Restored exceptions
foreach result $results {
  lassign $result row key kind count slack entry
  if { [dict get $entry command] eq "set_false_path" } {
    set left [find_timing_paths {*}[path_query $entry] -path_delay min -group_path_count 10 -endpoint_path_count 1]
    if { [llength $left] > 0 } {
      fail "'$key' was not restored"
    }
  }
  if { $kind eq "path" && $count == 0 } {
    fail "exception $row matches no path in mode $mode: $key"
  }
}

# Timed endpoints
set timed {}
foreach delay {max min} {
  lappend timed {*}[endpoints [find_timing_paths -path_delay $delay -group_path_count $many -endpoint_path_count 1]]
}
set timed [lsort -unique $timed]
listed timed $timed
set timed [llength $timed]
if { $endpoint_list ne "" } {
  close $endpoint_list
}

# Table
puts ""
puts "mode $mode corner $::env(FRLA_CORNER)"
puts [format "%-9s %3s %9s %14s  %s" "" row endpoints "worst slack" exception]
set excepted 0
foreach result [lsort -integer -index 0 $results] {
  lassign $result row key kind count slack entry
  puts [format "%-9s %3d %9d %14s  %s" exception $row $count $slack $key]
  if { $kind eq "path" } {
    incr excepted $count
  }
}
puts ""
puts "excepted endpoints $excepted"
puts "timed endpoints $timed"
puts ""

if { $failures > 0 } {
  puts "report_exceptions: $failures failures in mode $mode at corner $::env(FRLA_CORNER)"
  exit 1
}
puts "report_exceptions: passed in mode $mode at corner $::env(FRLA_CORNER)"
exit 0
