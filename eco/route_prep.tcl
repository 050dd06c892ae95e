# Global route of the ECO's nets alone, and their old wires taken up
#
# Run as: openroad -exit eco/route_prep.tcl, with ECO_PLACED_ODB,
# ECO_ROUTE_NETS (one net a line), ECO_GUIDED_ODB and ECO_ROUTE_REPORT set.
# The layers and the adjustment are those of the base's global route
# (flow/grt_pre.tcl).

read_db $::env(ECO_PLACED_ODB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.20

set channel [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

# The global router routes the nets that have no wires and leaves the others
# with their guides, so the old wires of the ECO's nets go first. Its
# incremental mode took no net in a session of its own (GRT-0009: rerouting 0
# nets), since it tracks only nets that it has routed itself.
set held_guides 0
foreach net [$block getNets] {
  incr held_guides [llength [$net getGuides]]
}
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::warn FLW 1130 "net $name to route is not in the database"
    incr missing
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr held_guides -[llength [$net getGuides]]
}
global_route -allow_congestion -verbose

# Every net to route now has guides, and no other net lost its wire
set unguided {}
foreach name $names {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
}
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getName] ni $names
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
set guides_after 0
foreach net [$block getNets] {
  if { [$net getName] ni $names } {
    incr guides_after [llength [$net getGuides]]
  }
}
utl::info FLW 1131 "[llength $names] nets to route, [llength $unguided] without guides,\
  [llength $unrouted] other nets without wires; other nets' guides $held_guides before, $guides_after after"
if { $missing || [llength $unguided] || [llength $unrouted] } {
  utl::error FLW 1132 "global route of the ECO's nets failed: [lrange [concat $unguided $unrouted] 0 9]"
}
write_db $::env(ECO_GUIDED_ODB)
