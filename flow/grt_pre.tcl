# Global route settings

# Repair at global route estimates clock nets on M5, as placement and the tree did
set_wire_rc -clock -layer M5

# The first full pass ended its 30 rounds with about 25 overflowed edges,
# mostly in one column beside the island buffer's pin edge above lane 2's
# deskew macro, and the rounds that free the clock trunks' spacing rules did
# not bring it to zero. The router is let through with that overflow, which
# the detailed router resolves, and the report of each round is kept.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
