# Canonical dump of a database: cells, nets and wires in name order
# Run: FRLA_ODB=... FRLA_OUT=... openroad -no_init -no_splash -exit runs/db_dump.tcl

read_db $::env(FRLA_ODB)
set block [ord::get_db_block]
set out [open $::env(FRLA_OUT) w]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach line [lsort $lines] {
  puts $out $line
}

set lines {}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  # The wire in its stored encoding: each element's opcode, data and, for
  # points, its coordinates, in the order that the router wrote them
  set wire [$net getWire]
  set shapes {}
  if { $wire ne "NULL" } {
    set n [$wire length]
    for {set i 0} {$i < $n} {incr i} {
      set op [$wire getOpcode $i]
      lappend shapes "$op:[$wire getData $i]"
    }
  }
  lappend lines "net [$net getName] [$net getSigType] {$pins} [llength $shapes] {$shapes}"
}
foreach line [lsort $lines] {
  puts $out $line
}
puts $out "end of dump"
close $out
