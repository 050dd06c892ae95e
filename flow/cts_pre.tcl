# Clock tree preparation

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
