# Timing of the ECO's routed database in one mode at one corner
#
# Run as: openroad -exit eco/timing.tcl, with FRLA_ODB, FRLA_SDC (the mode's
# SDC), FRLA_CORNER (slow or fast), FRLA_SPEF and ECO_TIMING_OUT set. The
# session is the one of the base's reports (flow/timing_corner.tcl).

source [file dirname [info script]]/../flow/timing_corner.tcl

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
set new_pins [get_pins -quiet eco1*/*]
if { [llength $new_pins] > 0 } {
  report_checks -path_delay min -through $new_pins -format full_clock_expanded -digits 1
}

set channel [open $::env(ECO_TIMING_OUT) w]
puts $channel [format "%s %s setup %.1f hold %.1f slew %d cap %d" [file rootname [file tail $::env(FRLA_SDC)]] \
                 $::env(FRLA_CORNER) $setup $hold $slews $caps]
close $channel
puts [format "eco timing: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $caps]
