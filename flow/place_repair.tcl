# Setup repair on the placed netlist, before legalization

estimate_parasitics -placement

# Repeaters on long wires
# The routed stage-to-stage wires of the pass-through carried 0.27 fF per um
# of pin-to-pin distance, 1.56 times the placement estimate, because they
# detour around the middle macros and couple to their neighbours, and three
# of them missed the slew limit at sign-off. An 80 um bound keeps each segment
# under about 22 fF, which the weakest repair buffer drives within the limit.
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Threshold-voltage mix
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master] } {
    incr total
    if { [string match *_ASAP7_75t_SL $master] } {
      incr slvt
    }
  }
}
utl::info FLW 960 [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
report_worst_slack -max
report_tns
