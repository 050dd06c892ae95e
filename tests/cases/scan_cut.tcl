# A scan chain that scan_shift.py must reject: one flop takes its scan input
# from its own functional data net

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    break
  }
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
puts "scan input of [$inst getName] moved to its data net"
