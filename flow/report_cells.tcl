# Threshold-voltage mix and utilization of a database
# Run: FRLA_ODB=... openroad -no_init -no_splash -exit -threads 4 flow/report_cells.tcl
# FRLA_PATCH names a Tcl file that is sourced on the database first.

set slvt_limit 25.0

read_db $::env(FRLA_ODB)
if { [info exists ::env(FRLA_PATCH)] && $::env(FRLA_PATCH) ne "" } {
  source $::env(FRLA_PATCH)
}
puts "database $::env(FRLA_ODB)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area { box } {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Cells by class
# Taps, fill and decap cells carry no logic, so the share leaves them out. ASAP7 gives decap cells the same
# SPACER class as fill.
set counted 0
set taps 0
set spacers 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create LVT 0 SLVT 0 RVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set master_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr {$macro_area + $master_area}]
    continue
  }
  if { [$master isFiller] || [string match *SPACER $type] || [regexp {^(FILLER|DECAP)} $name] } {
    incr spacers
    continue
  }
  set cell_area [expr {$cell_area + $master_area}]
  if { $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name] } {
    incr taps
    continue
  }
  incr counted
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr vt_count SLVT }
    *_ASAP7_75t_L { dict incr vt_count LVT }
    *_ASAP7_75t_R { dict incr vt_count RVT }
    default { dict incr vt_count other }
  }
}

puts ""
puts "Counted: every standard cell with logic, tie cells included ($counted cells)."
puts "Left out: $taps tap and end cells, $spacers fill and decap cells, $macros macros."
puts ""
puts [format "%-6s %7s %7s" vt cells share]
dict for {vt count} $vt_count {
  puts [format "%-6s %7d %6.1f%%" $vt $count [expr {$counted > 0 ? 100.0 * $count / $counted : 0.0}]]
}

# Utilization
# The rows are cut around every macro and its halo, so their area is the core left to standard cells.
set core_area [area [$block getCoreArea]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
set overall [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free [expr {100.0 * $cell_area / $row_area}]

puts ""
puts "Standard-cell area counts the cells above and the tap and end cells, without fill and decap."
puts ""
puts [format "core area                        %9.1f um2" $core_area]
puts [format "macro area                       %9.1f um2" $macro_area]
puts [format "row area (core less macros, halos) %8.1f um2" $row_area]
puts [format "standard-cell area               %9.1f um2" $cell_area]
puts [format "utilization, (cells + macros) / core  %5.1f%%" $overall]
puts [format "utilization, cells / row area          %5.1f%%" $free]

# Verdict
puts ""
set failures 0
if { $counted == 0 || $row_area <= 0.0 } {
  puts "FAIL no standard cells or no rows in the database"
  incr failures
} else {
  set share [expr {100.0 * [dict get $vt_count SLVT] / $counted}]
  set verdict [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]
  puts [format "%-4s SLVT share %.1f%% (%d of %d cells), limit %.0f%%" $verdict $share \
          [dict get $vt_count SLVT] $counted $slvt_limit]
  if { $verdict eq "FAIL" } {
    incr failures
  }
}
if { $row_area + $macro_area > $core_area * 1.001 } {
  puts "FAIL rows and macros cover more than the core, so rows run under macros"
  incr failures
}

if { $failures > 0 } {
  puts "report_cells: $failures failures"
  exit 1
}
puts "report_cells: passed"
exit 0
