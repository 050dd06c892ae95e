# ECO on the routed database
#
# Sourced after the fill step (POST_DENSITY_FILL_TCL), with 5_route.odb loaded
# at the slow and the fast corner. The routed design is extracted with the
# platform's OpenRCX rules and timed at both corners. Where setup, hold, slew
# or capacitance miss, the misses are repaired on the extracted parasitics,
# the design is routed again, and the result is extracted and timed once
# more. The result is written as 6_1_fill.odb, which the final report reads.

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Margins of the repair, in the SDC's units (ps); slew and capacitance in percent
set setup_margin 5
set hold_margin 5
set slew_margin 10
set cap_margin 10

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FRLA_SDC)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Misses of the extracted design: {setup hold slew capacitance}
proc eco_misses { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 990 [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slews $caps]
  report_tns
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slews $caps]
}

eco_extract 6_0_eco_before
lassign [eco_misses "before the ECO"] setup hold slews caps
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if { $setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 } {
  utl::info FLW 991 "nothing to repair, the routed database stands"
  orfs_write_db $results/6_1_fill.odb
  return
}

# Repair on the extracted parasitics
remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Routing again
# An incremental detailed route (the changed nets' wires destroyed, global
# route -start_incremental and -end_incremental) was tried on the routed
# database of run v2-final: the router's first pass reported 2.66 million
# violations, reached 33.5 GB and stopped with a segmentation fault. The ECO
# therefore routes every signal net again, from a new global route with the
# flow's own settings.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set access_args {}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$access_args
if { ![design_is_routed] } {
  error "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

eco_extract 6_0_eco_after
eco_misses "after the ECO"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
orfs_write_db $results/6_1_fill.odb
