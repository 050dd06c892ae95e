# Placement settings

# Clock nets are estimated on M5, whose resistance is well under the
# platform's default clock wire estimate.
set_wire_rc -clock -layer M5
