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
  }
}
