# Timing, area and threshold-voltage mix of a placed database
# Run: FRLA_ODB=... FRLA_SDC=... openroad -exit flow/report_placed.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FRLA_LIBS) {
  read_liberty $lib
}
read_db $::env(FRLA_ODB)
read_sdc $::env(FRLA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] place_settings.tcl]
estimate_parasitics -placement

# Summary
set block [ord::get_db_block]
set total 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
puts [format "cells %d, cell area %.0f um2, SLVT %d (%.1f%%)" $total $area $slvt \
  [expr {100.0 * $slvt / $total}]]
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Worst paths
report_checks -path_delay max -group_path_count 4 -format end -digits 1
report_checks -path_delay min -group_path_count 4 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
