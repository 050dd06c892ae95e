# Clock gate cloning by location
#
# One gate per enable can drive up to 256 flops spread over tens of microns,
# and the tree builder then hangs a deep subtree under each gate. The gated
# flops come out far later than the free ones, and the tree balances them by
# delaying everything else, past the insertion limit. Each gate is cloned here
# so that every clone drives one cluster of at most gate_sinks flops, placed
# at the cluster's centre, and the tree builder sees shallow gated branches.
# A cluster is also split while its sinks span more than gate_span microns
# (half perimeter): the gated nets are not buffered, and in run v4 the one
# cluster of 53.6 um with a detoured route gave 89.4 ps of clock slew at TT
# against the limit of 60 ps, where the 769 clusters of 40 um or less gave
# 50.1 ps at most. A bound of 30 um added 164 clones and took 17 ps of setup
# slack after the tree, on the enables that fan out to the clones
# (runs/clock_slew.rst).

source [file join [file dirname [info script]] scan_common.tcl]

set gate_sinks 20
set gate_span 40.0
set gate_master ICGx5_ASAP7_75t_L

set block [ord::get_db_block]
set clone_master [[ord::get_db] findMaster $gate_master]

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks in half along the longer side until each part is small enough,
# in count and in span
proc split_sinks { sinks limit span } {
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set half_perimeter [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
  if { [llength $sinks] <= $limit && $half_perimeter <= $span } {
    return [list $sinks]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [pin_location $sink] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend second [lindex $entry 1]
  }
  return [concat [split_sinks $first $limit $span] [split_sinks $second $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $clone_master
  set clusters [split_sinks $sinks $gate_sinks $gate_span]
  if { [llength $clusters] < 2 } {
    continue
  }

  # The first cluster stays on the original gate, each other gets a clone
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block $clone_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
      lassign [pin_location $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # The original gate moves to the centre of its own cluster
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $clusters 0] {
    lassign [pin_location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $clusters 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
global_connect
utl::info FLW 974 "[llength $gates] clock gates sized to $gate_master, $clones clones added"
