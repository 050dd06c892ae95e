# A scan chain that scan_shift.py must reject: one flop has its scan enable
# tied low, so the chain is whole in the netlist but captures instead of shifting

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$inst findITerm SE]
$enable disconnect
$enable connect $low
puts "scan enable of [$inst getName] tied low"
