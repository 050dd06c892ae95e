# Read-back of the hand-off views in fresh sessions, as the router reads them
# Run: tclsh flow/handoff_check.tcl HANDOFF_DIR LOG_DIR SIGNOFF_DIR POWER_TOML [-report JSON] [MODE/CORNER=SDC ...]
# With SDC files given, only those are read against the netlist, each as the named mode and corner.

package require json

set flow_dir [file dirname [file normalize [info script]]]
lassign $argv handoff log_dir signoff power
set handoff [file normalize $handoff]
set log_dir [file normalize $log_dir]
set signoff [file normalize $signoff]
set power [file normalize $power]
set report $signoff/report.json
set given {}
for {set index 4} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  if { $argument eq "-report" } {
    set report [file normalize [lindex $argv [incr index]]]
  } elseif { [regexp {^(func|shift)/(SS|FF)=(.+)$} $argument match mode corner sdc] } {
    lappend given [list $mode $corner [file normalize $sdc]]
  } else {
    error "handoff_check: '$argument' is neither -report JSON nor MODE/CORNER=SDC"
  }
}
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
set views {frla.gds frla.v frla.spef frla.lef frla_SS.lib frla_FF.lib frla_gray.txt}
foreach mode {func shift} {
  foreach corner {SS FF} {
    lappend views frla_${mode}_$corner.sdc
  }
}
set named [llength $given]
if { !$named } {
  foreach view $views {
    if { ![file exists $handoff/$view] || [file size $handoff/$view] == 0 } {
      fail "$view is missing or empty"
    }
  }
  foreach mode {func shift} {
    foreach corner {SS FF} {
      lappend given [list $mode $corner $handoff/frla_${mode}_$corner.sdc]
    }
  }
}

# Sign-off's slacks of the same run
set figures {}
if { [catch {
  set stream [open $report]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
} message] } {
  fail "sign-off's figures cannot be read from $report: $message"
}

# Sign-off's reference register of each clock, as "reference CLOCK PIN NS" in its facts file
proc signoff_references { mode corner } {
  set facts $::signoff/timing/$mode/$corner/sta.tsv
  if { ![file readable $facts] } {
    fail "sign-off's facts of $mode at $corner cannot be read ($facts)"
    return {}
  }
  set references {}
  set stream [open $facts]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^reference\t(\S+)\t(\S+)\t} $line match clock pin] } {
      lappend references [list $clock $pin]
    }
  }
  close $stream
  if { [llength $references] == 0 } {
    fail "sign-off's facts of $mode at $corner list no reference register"
  }
  return [lsort -unique $references]
}

# Libraries of sign-off's timing of a mode and corner, from its saved script
# In shift the platform's clock gates pass no clock with SE held at 1, so a reader with those files leaves the
# gated registers, and every port budget that counts from one of them, untimed. Sign-off's SEQ copies pass it.
proc signoff_libraries { mode corner } {
  set script $::signoff/timing/$mode/$corner/sta.tcl
  if { ![file readable $script] } {
    fail "sign-off's script of $mode at $corner cannot be read ($script)"
    return {}
  }
  set stream [open $script]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^set ::so::libs (.*)$} $text match value] } {
    fail "sign-off's script of $mode at $corner lists no libraries"
    return {}
  }
  set reader [interp create -safe]
  set libraries [$reader eval [list subst $value]]
  interp delete $reader
  return $libraries
}

# Standalone constraints with sign-off's references
# The router has neither the shared constraints nor the sign-off helpers, so an SDC may source nothing.
set sessions {}
if { !$named } {
  lappend sessions [list abstract openroad {} {} {}]
}
foreach item $given {
  lassign $item mode corner sdc
  set name [file rootname [file tail $sdc]]
  if { ![string match *_${mode}_$corner $name] } {
    append name _as_${mode}_$corner
  }
  lappend sessions [list $name sta $mode $corner $sdc]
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
  set references {}
  foreach line [split $text \n] {
    if { [regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line match clock pin] } {
      lappend references [list $clock $pin]
    }
  }
  set references [lsort -unique $references]
  set expected [signoff_references $mode $corner]
  foreach reference $references {
    if { $reference ni $expected } {
      fail "$name: [lindex $reference 0] counts from [lindex $reference 1], which sign-off's $mode timing at $corner does not"
    }
  }
  foreach reference $expected {
    if { $reference ni $references } {
      fail "$name: [lindex $reference 0] does not count from [lindex $reference 1], sign-off's reference in $mode at $corner"
    }
  }
  puts "== $name: [llength $references] reference registers, sign-off's $mode timing at $corner has [llength $expected]"
}

# Sessions
set slacks {}
foreach session $sessions {
  lassign $session name tool mode corner sdc
  set log $log_dir/handoff_check_$name.log
  set ::env(FRLA_HANDOFF) $handoff
  set ::env(FRLA_READ) [expr {$name eq "abstract" ? "abstract" : "sdc"}]
  set ::env(FRLA_READ_SDC) $sdc
  set ::env(FRLA_READ_CORNER) $corner
  set ::env(FRLA_POWER) $power
  set ::env(FRLA_READ_LIBS) [expr {$name eq "abstract" ? "" : [signoff_libraries $mode $corner]}]
  set command [list timeout $limit $tool -no_init -no_splash -exit]
  if { $tool eq "openroad" } {
    lappend command -threads 4
  }
  puts "== $name: $tool [expr {$sdc eq "" ? "frla.lef, frla_SS.lib, frla_FF.lib, [file tail $power]" : "sign-off's $corner libraries, frla.v, [file tail $sdc], frla.spef"}]"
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
      if { $item ni $listing } {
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
      # The reset ports are timed by their bound alone
      if { [regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line] } {
        puts "   accepted: $line"
        set listing {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
      } else {
        fail "$name: $line"
      }
    } elseif { [regexp {^(FAIL |frla|libraries|netlist|constraints|parasitics|worst slack|supply )} $line] } {
      puts "   $line"
    }
  }
  dict for {key count} $counts {
    puts "   $key: $count"
  }
  incr failures [regexp -all -line {^FAIL } $output]
  if { $name eq "abstract" } {
    if { ![regexp -line {^supply VSS: } $output] } {
      fail "abstract: the session ended before the supply pins"
    }
    continue
  }

  # Worst slacks against sign-off's
  # Sign-off's figure for a side is its worst item of that side in the mode and corner (setup, output_setup and
  # recovery; hold, output_hold and removal), as report_worst_slack gives it.
  foreach {side word} {max setup min hold} {
    set key ${word}_slack_${mode}_${corner}_ns
    if { ![regexp -line "^worst slack $side (\\S+)$" $output match slack] || ![string is double -strict $slack] } {
      fail "$name: the session ended before its worst $word slack"
      continue
    }
    if { ![dict exists $figures $key] } {
      fail "$name: sign-off's report has no figure $key"
      continue
    }
    set signed [expr {[dict get $figures $key] * 1000.0}]
    set verdict [expr {abs($slack - $signed) <= 1.0 ? "pass" : "FAIL"}]
    lappend slacks [list $verdict $name $mode $corner $word $slack $signed]
    if { $verdict ne "pass" } {
      fail [format "%s: worst %s slack %.1f ps, sign-off's %s %.1f ps, %.1f ps apart (at most 1 ps)" \
        $name $word $slack $key $signed [expr {abs($slack - $signed)}]]
    }
  }
}

if { [llength $slacks] } {
  puts "Worst slack of the hand-off views against sign-off's ([file tail $report])"
  puts [format "%-6s %-30s %-6s %-6s %-6s %10s %10s" verdict session mode corner check hand-off sign-off]
  foreach row $slacks {
    lassign $row verdict name mode corner word slack signed
    puts [format "%-6s %-30s %-6s %-6s %-6s %10.1f %10.1f" $verdict $name $mode $corner $word $slack $signed]
  }
}

if { $failures > 0 } {
  puts "handoff_check: $failures failures"
  exit 1
}
puts "handoff_check: passed, [llength $sessions] sessions"
