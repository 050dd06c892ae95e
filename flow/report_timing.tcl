# Timing of a database at one corner, with propagated clocks once the tree is built
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_LIBS=... [FRLA_SPEF=...] openroad -exit flow/report_timing.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FRLA_LIBS) {
  read_liberty $lib
}
read_db $::env(FRLA_ODB)
set ::clock_tree_built 1
read_sdc $::env(FRLA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics: extracted if given, else from global routes or placement
if { [info exists ::env(FRLA_SPEF)] && $::env(FRLA_SPEF) != "" } {
  read_spef $::env(FRLA_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_min_period
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 6 -format end -digits 1
report_checks -path_delay min -group_path_count 6 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
