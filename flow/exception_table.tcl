# Exception review tables from the reports of flow/report_exceptions.tcl
# Run: tclsh flow/exception_table.tcl RUN FUNC_SS FUNC_FF SHIFT_SS SHIFT_FF [DOC]
# With DOC, the block between the review markers in DOC is replaced; otherwise the tables are printed.

if { [llength $argv] < 5 } {
  puts stderr "usage: tclsh exception_table.tcl RUN FUNC_SS FUNC_FF SHIFT_SS SHIFT_FF \[DOC\]"
  exit 2
}
set run [lindex $argv 0]
set doc [lindex $argv 5]

set sections {{func slow} {func fast} {shift slow} {shift fast}}
set corner_names {slow SS fast FF}
set rows_of_mode {func {1 2 3 4 5 6 7 8} shift {1 2 3 4 5 6 9 10}}
set lane_rows {1 2 3 4}

set titles {
  1  {``set_max_delay -ignore_clock_latency 800`` from ``rx_clkN`` to ``core_clk``}
  2  {``set_false_path -hold`` from ``rx_clkN`` to ``core_clk``}
  3  {``set_max_delay -ignore_clock_latency 800`` from ``core_clk`` to ``rx_clkN``}
  4  {``set_false_path -hold`` from ``core_clk`` to ``rx_clkN``}
  5  {``set_max_delay -ignore_clock_latency 800`` from the reset ports to the registers and outputs}
  6  {``set_false_path -hold`` from the reset ports to the registers and outputs}
  7  {``set_case_analysis 0 scan_en``}
  8  {``set_case_analysis 0 test_mode``}
  9  {``set_case_analysis 1 scan_en``}
  10 {``set_case_analysis 1 test_mode``}
}

set failures 0
proc fail { text } {
  incr ::failures
  puts stderr "FAIL $text"
}

# Reports
set figures [dict create]
set found [dict create]
foreach section $sections file [lrange $argv 1 4] {
  lassign $section mode corner
  if { ![file readable $file] } {
    fail "no report for $mode at $corner: $file"
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp -line "^mode $mode corner $corner\$" $text] } {
    fail "$file has no section for mode $mode at corner $corner"
    continue
  }
  if { ![regexp -line "^report_exceptions: passed in mode $mode at corner $corner\$" $text] } {
    fail "$file does not end in a pass for mode $mode at corner $corner"
  }
  foreach name {excepted timed} {
    if { [regexp -line "^$name endpoints (\\d+)\$" $text match count] } {
      dict set figures $section $name $count
    } else {
      fail "$file has no $name endpoints"
    }
  }
  foreach {match row count slack key} [regexp -all -inline -line \
      {^exception\s+(\d+)\s+(\d+)\s+(not checked|held constant|-|-?[\d.]+)\s+(\S.*)$} $text] {
    dict lappend found [list {*}$section $row] [list $count $slack $key]
  }
  foreach row [dict get $rows_of_mode $mode] {
    set expected [expr {$row in $lane_rows ? 4 : 1}]
    set key [list {*}$section $row]
    set count [expr {[dict exists $found $key] ? [llength [dict get $found $key]] : 0}]
    if { $count != $expected } {
      fail "$file has $count entries of exception $row, not $expected"
    }
  }
  foreach key [dict keys $found "$mode $corner *"] {
    if { [lindex $key 2] ni [dict get $rows_of_mode $mode] } {
      fail "$file has exception [lindex $key 2], which the review of mode $mode does not list"
    }
  }
}
if { $failures > 0 } {
  puts stderr "exception_table: $failures failures"
  exit 1
}

proc number { value } {
  if { ![string is integer -strict $value] } {
    return $value
  }
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

# Tables
set lines {}
foreach row [lsort -integer [dict keys $titles]] {
  lappend lines ".. list-table:: Exception $row, [dict get $titles $row]" "   :header-rows: 1" "   :widths: 30 40 30" ""
  lappend lines "   * - Mode, corner" "     - Endpoints" "     - Worst slack (ps)"
  foreach section $sections {
    lassign $section mode corner
    if { $row ni [dict get $rows_of_mode $mode] } {
      continue
    }
    set entries [dict get $found [list {*}$section $row]]
    set counts [lmap entry $entries {lindex $entry 0}]
    set total [tcl::mathop::+ {*}$counts]
    set slacks [lsearch -all -inline -regexp [lmap entry $entries {lindex $entry 1}] {^-?[\d.]+$}]
    set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : [lindex $entries 0 1]}]
    if { [llength $counts] > 1 } {
      if { [llength [lsort -unique $counts]] == 1 } {
        set endpoints "[number $total] ([lindex $counts 0] a lane)"
      } else {
        set endpoints "[number $total] (lanes: [join $counts {, }])"
      }
    } else {
      set endpoints [number $total]
    }
    lappend lines "   * - ``$mode``, [dict get $corner_names $corner]" "     - $endpoints" "     - $slack"
  }
  lappend lines ""
}

lappend lines ".. list-table:: Endpoints under a max delay or a false path, $run" "   :header-rows: 1" \
  "   :widths: 30 35 35" "" "   * - Mode, corner" "     - Excepted" "     - Timed"
foreach corner {slow fast} {
  set excepted 0
  set timed 0
  foreach mode {func shift} {
    set section [list $mode $corner]
    lappend lines "   * - ``$mode``, [dict get $corner_names $corner]" \
      "     - [number [dict get $figures $section excepted]]" "     - [number [dict get $figures $section timed]]"
    incr excepted [dict get $figures $section excepted]
    incr timed [dict get $figures $section timed]
  }
  lappend lines "   * - Both modes, [dict get $corner_names $corner]" "     - [number $excepted]" "     - [number $timed]"
}

if { $doc eq "" } {
  puts [join $lines \n]
  exit 0
}

# Review block of the document
set begin ".. Exception tables begin. Generated by 'make exception-doc' (flow/exception_table.tcl), do not edit."
set end ".. Exception tables end."
set stream [open $doc]
set text [read $stream]
close $stream
set first [string first $begin $text]
set last [string first $end $text]
if { $first < 0 || $last < $first } {
  puts stderr "FAIL $doc has no block between the markers '$begin' and '$end'"
  exit 1
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n[join $lines \n]\n[string range $text $last end]"
set stream [open $doc w]
puts -nonewline $stream $text
close $stream
puts "exception_table: [llength [dict keys $titles]] exception tables of $run written to $doc"
