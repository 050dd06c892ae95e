# A netlist that four_state.py must reject: the tunnel output's in_packet flop
# takes its own output as data, so no reset reaches it

set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if { [string match "u_tunnel_out.in_packet*" [$inst getName]] } {
    set flop $inst
  }
}
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "[$flop getName] holds its own state"
