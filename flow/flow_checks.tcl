# Flow gates after global placement: constraints, macros and supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# The SDC is read once more with its messages captured, and any object that
# it names but the netlist lacks fails the flow.
# The flow's own copy of it does the same when the original is not named.
if { [info exists ::env(FRLA_SDC)] } {
  set sdc $::env(FRLA_SDC)
} else {
  set sdc $::env(RESULTS_DIR)/2_floorplan.sdc
}
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {not found|no valid objects|matched? nothing} $line] } {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [string trim $line] != "" } {
    lappend failures "unconstrained: $line"
  }
}

# Macros: placed and fixed, inside the core, apart from each other, on track
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if { $other == $inst || [$other getId] < [$inst getId] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }

  # Signal pins are horizontal M4 shapes, so their centres must sit on the M4
  # tracks (0.012 um offset, 0.048 um pitch).
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if { ($center - round(0.012 * $dbu)) % round(0.048 * $dbu) != 0 } {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}

# Supplies
# Timing-driven placement adds buffers, which get their supplies here.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr unconnected
        if { $unconnected <= 10 } {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
}
# Cells are not yet on rows, so the grid itself is checked with the macros and
# taps only (-floorplanning). Every cell's supply pins were checked above.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply $net: $message"
  }
}

# Verdict
set report [open $::env(REPORTS_DIR)/3_flow_checks.txt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures, $unconnected unconnected supply pins"
close $report
if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  utl::error FLW 950 "[llength $failures] flow check failures, see 3_flow_checks.txt"
}
utl::info FLW 951 "Flow checks passed: constraints, endpoints, [llength $macros] macros, supplies"
