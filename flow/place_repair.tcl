# Setup repair on the placed netlist, before legalization

estimate_parasitics -placement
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
