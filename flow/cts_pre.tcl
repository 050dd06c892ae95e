# Clock tree preparation

source [file join [file dirname [info script]] scan_common.tcl]

# Clock nets are estimated on M5, whose resistance is well under the
# platform's default clock wire estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers, so each SRAM would be clocked well before the
# flops that read it. The pins are taken off their nets here and hung on the
# register tree once it is built (cts_post.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set clock_pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 970 "[llength $::sram_clocks] SRAM clock pins taken off the clock nets"

source [file join [file dirname [info script]] clock_gates.tcl]

# Clock gate representatives
# The tree builder also puts clock gates on a tree of their own, as it does
# macros, and delays the free registers' tree by a string of buffers at its
# root until the two meet, which sets the insertion delay. Each gate therefore
# lends one of its flops to the tree: the flop's clock pin moves onto the
# gate's clock net in place of the gate, so that the builder balances it with
# the free flops. The gated nets are out of the builder's reach meanwhile and
# stay unbuffered, each gate driving its cluster directly. cts_post.tcl gives
# the flop back and hangs the gate where the flop was.
set ::gate_representatives {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gate_clock [$inst findITerm CLK]
  set clock_net [$gate_clock getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $clock_net == "NULL" || $gated_net == "NULL" } {
    utl::error FLW 975 "clock gate [$inst getName] has no clock or no gated net"
  }
  set driver [output_driver $clock_net]
  if { $driver != "" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 976 "clock gate [$inst getName] is driven by clock gate [[$driver getInst] getName]"
  }
  # The flop nearest to the gate represents it
  set gate_box [$inst getBBox]
  set best ""
  foreach iterm [$gated_net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "INPUT" || ![is_flop [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set length [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
    if { $best == "" || $length < [lindex $best 0] } {
      set best [list $length $iterm]
    }
  }
  if { $best == "" } {
    utl::error FLW 977 "clock gate [$inst getName] drives no flop"
  }
  set sink [lindex $best 1]
  $sink disconnect
  $sink connect $clock_net
  $gate_clock disconnect
  lappend ::gate_representatives [list [$inst getName] [[$sink getInst] getName] \
    [[$sink getMTerm] getName] [$gated_net getName]]
}
utl::info FLW 978 "[llength $::gate_representatives] clock gates represented on the tree by one of their flops"

# Queue pin strips
# The hard blockages in front of the queue pins kept logic out of the pins'
# escape. They are removed now, so that hold buffers for those pins can sit
# next to them.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 971 "$removed placement blockages removed"
