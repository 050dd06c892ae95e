# Global route settings

# Repair at global route estimates clock nets on M5, as placement and the tree did
set_wire_rc -clock -layer M5

# Clock nets' non-default rule (double spacing)
# In the first full pass the tree builder gave the rule to the root net of
# every gate's subtree as well, 1,637 nets, and global routing overflowed
# beside the island buffer's pin edge above lane 2's deskew macro until all of
# them were taken off. The gates now have no subtrees, and the rule goes to
# the trunk only: the clock port nets and the nets driven by the tree's first
# three levels, the longest wires of each tree, whose coupling would otherwise
# add to every clock arrival. Leaf nets and the nets behind gates, free-flop and SRAM
# buffers go without.
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set trunk_rule "NULL"
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    set trunk_rule [$net getNonDefaultRule]
    break
  }
}
set trunks 0
set others 0
foreach net [$block getNets] {
  set trunk 0
  set driver [output_driver $net]
  if { $driver != "" } {
    set trunk [regexp {^clkbuf_[0-2]_} [[$driver getInst] getName]]
  } else {
    foreach iterm [$net getITerms] {
      if { [regexp {^clkbuf_0_} [[$iterm getInst] getName]] } {
        set trunk 1
      }
    }
  }
  if { $trunk && $trunk_rule != "NULL" } {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } elseif { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr others
  }
}
utl::info FLW 975 "trunk rule on $trunks clock nets, taken off $others others"

# Without the trunk rules 11 edges still overflowed, all in one gcell column
# between lane 2's deskew macro and the island buffer above it, where repair
# buffers crowd the gap. The router asked for a layer adjustment of 22% in
# place of the platform's 25%; 20% is given.
set_global_routing_layer_adjustment M2-M7 0.20

# If a few edges still overflow, the detailed router is let through with them.
# The stock script reroutes after each repair with global_route
# -end_incremental, which takes no -allow_congestion, so the command is
# wrapped here to pass it on every call.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
if { [info commands global_route_stock] == "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list global_route_stock {*}$args]
    if { [string match "*congestion_post_repair_timing*" $args] } {
      check_hold_after_legalization
    }
  }
}

# Hold repair
# The stock repair stops after its second pass with RSZ-0064 and leaves
# endpoints under HOLD_SLACK_MARGIN at FF (run v8: 5.7 ps at
# u_passthrough.out_data[100]/SI, whose second buffer the pass took out
# again). Hold repair therefore runs again, up to four times, until every
# endpoint clears the margin plus 2 ps, the guard for the legalization and
# rerouting that follow.
set ::hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 2}]

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc repair_hold_again { target } {
  set worst [worst_hold]
  for {set round 1} {$round <= 4 && $worst < $target} {incr round} {
    utl::info FLW 981 [format "hold repair round %d from %.2f ps to %.1f ps" $round $worst $target]
    repair_timing_stock -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $target -verbose
    set last $worst
    set worst [worst_hold]
    if { $worst <= $last } {
      break
    }
  }
  utl::info FLW 982 [format "worst hold %.2f ps after repair, target %.1f ps" $worst $target]
}

if { [info commands repair_timing_stock] == "" } {
  rename repair_timing repair_timing_stock
  proc repair_timing { args } {
    uplevel 1 [list repair_timing_stock {*}$args]
    repair_hold_again $::hold_target
  }
}

# Legalization and rerouting after the repair move the hold buffers and their
# wires, so hold is checked once more on the rerouted nets.
proc check_hold_after_legalization { } {
  estimate_parasitics -global_routing
  set worst [worst_hold]
  utl::info FLW 983 [format "worst hold %.2f ps after legalization" $worst]
  if { $worst >= $::env(HOLD_SLACK_MARGIN) + 1 } {
    return
  }
  global_route_stock -start_incremental
  repair_hold_again $::hold_target
  detailed_placement
  global_route_stock -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 983 [format "worst hold %.2f ps after legalization" [worst_hold]]
}
