# Read-back of the hand-off views in fresh sessions, as the router reads them
# Run: tclsh flow/handoff_check.tcl HANDOFF_DIR LOG_DIR [SDC ...]
# With SDC files given, only those are read against the netlist.

set flow_dir [file dirname [file normalize [info script]]]
set handoff [file normalize [lindex $argv 0]]
set log_dir [file normalize [lindex $argv 1]]
set given [lrange $argv 2 end]
file mkdir $log_dir
set limit 1800

set failures 0
proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

# Messages that the read-back accepts
# STA-1010: no common period for 941 and 3000 ps; the crossing bounds replace the clock relation.
# STA-1212: the platform's RVT Liberty has a timing group on an output port; the flow suppresses it too.
set accepted {STA-1010 STA-1212}

# Views
set views {frla.gds frla.v frla.spef frla.lef frla_SS.lib frla_FF.lib frla_func.sdc frla_shift.sdc frla_gray.txt}
if { [llength $given] == 0 } {
  foreach view $views {
    if { ![file exists $handoff/$view] || [file size $handoff/$view] == 0 } {
      fail "$view is missing or empty"
    }
  }
  set sdcs [lmap view $views {expr {[string match *.sdc $view] ? "$handoff/$view" : [continue]}}]
} else {
  set sdcs [lmap sdc $given {file normalize $sdc}]
}

# Standalone constraints
# The router has neither the shared constraints nor the sign-off helpers, so an SDC may source nothing.
foreach sdc $sdcs {
  if { ![file readable $sdc] } {
    fail "[file tail $sdc] cannot be read"
    continue
  }
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set outside {}
  foreach pattern {{^\s*source\s} {^\s*include\s} at_mean_arrival mean_clock_arrival /opt/signoff frla_common} {
    lappend outside {*}[regexp -all -inline -line "^.*$pattern.*$" $text]
  }
  foreach line [lsort -unique $outside] {
    fail "[file tail $sdc] is not standalone: [string trim $line]"
  }
}

# Sessions
set sessions {}
if { [llength $given] == 0 } {
  lappend sessions [list abstract openroad {}]
}
foreach sdc $sdcs {
  lappend sessions [list [file rootname [file tail $sdc]] sta $sdc]
}

foreach session $sessions {
  lassign $session name tool sdc
  set log $log_dir/handoff_check_$name.log
  set ::env(FRLA_HANDOFF) $handoff
  set ::env(FRLA_READ) [expr {$name eq "abstract" ? "abstract" : "sdc"}]
  set ::env(FRLA_READ_SDC) $sdc
  set command [list timeout $limit $tool -no_init -no_splash -exit]
  if { $tool eq "openroad" } {
    lappend command -threads 4
  }
  puts "== $name: $tool [expr {$sdc eq "" ? "frla.lef, frla_SS.lib, frla_FF.lib" : "frla.v, [file tail $sdc], frla.spef"}]"
  set status [catch {exec {*}$command $flow_dir/handoff_read.tcl >$log 2>@1} result options]
  set stream [open $log]
  set output [read $stream]
  close $stream
  if { $status } {
    set code [lindex [dict get $options -errorcode] end]
    fail "$name: $tool ended with status $code[expr {$code == 124 ? " (time-out after $limit s)" : ""}], see $log"
  }
  # OpenROAD tags its messages [WARNING STA-1212], OpenSTA alone writes Warning 1212:
  set counts [dict create]
  set listing ""
  foreach line [split $output \n] {
    if { $listing ne "" && [regexp {^\s+(\S+)$} $line match item] } {
      if { $listing ne "*" && $item ni $listing } {
        fail "$name: $item is listed without an input delay"
      }
      continue
    }
    set listing ""
    if { [regexp {^\[(WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]} $line match level id] ||
         ([regexp {^(Warning|Error) (\d+):} $line match level number] && [set id STA-$number] ne "") } {
      set level [string toupper $level]
      dict incr counts "$level $id"
      if { $level ne "WARNING" || $id ni $accepted } {
        fail "$name: $line"
      } elseif { [dict get $counts "$level $id"] <= 2 } {
        puts "   accepted: $line"
      }
    } elseif { [regexp {^(Error|Warning):} $line] } {
      # check_setup reports in this form
      # The reset ports are timed by their bound alone. In shift, plain OpenSTA passes no clock edge through a
      # clock gate whose SE is held at 1, so the registers behind the gates are unclocked; sign-off times them.
      if { [regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line] } {
        puts "   accepted: $line"
        set listing {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
      } elseif { $name eq "frla_shift" && [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line] } {
        puts "   accepted: $line"
        set listing *
      } else {
        fail "$name: $line"
      }
    } elseif { [regexp {^(FAIL |frla|macros|netlist|constraints|parasitics|worst slack)} $line] } {
      puts "   $line"
    }
  }
  dict for {key count} $counts {
    puts "   $key: $count"
  }
  if { [regexp -line {^FAIL } $output] } {
    incr failures
  }
  if { $name ne "abstract" && ![regexp -line {^worst slack min} $output] } {
    fail "$name: the session ended before its timing summary"
  }
}

if { $failures > 0 } {
  puts "handoff_check: $failures failures"
  exit 1
}
puts "handoff_check: passed, [llength $sessions] sessions"

