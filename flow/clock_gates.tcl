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
# 50.1 ps at most. In run v5 a cluster of 32.3 um gave 106.3 ps: its gate
# stood east of a video macro and one of its four flops in the channel west
# of it, so the route went round the macro. A cluster is therefore split too
# where a macro lies inside its sinks' bounding box, on the side of the macro
# that each sink is on. Every gate goes to its cluster's centre. With 20 flops
# and 30 um the worst gated net still read 58.9 ps at global route (TT); with
# 14 flops and 25 um it read 28.0 ps from placement, against 46.4 ps before,
# and setup after the tree was +10.5 ps (runs/clock_slew.rst).

source [file join [file dirname [info script]] scan_common.tcl]

set gate_sinks 14
set gate_span 25.0
set gate_master ICGx5_ASAP7_75t_L

set block [ord::get_db_block]
set clone_master [[ord::get_db] findMaster $gate_master]

# Macro outlines, which a gated net must not have to route round
set ::gate_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::gate_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A macro that lies inside the sinks' bounding box and has sinks on two
# opposite sides: the axis (0 for x, 1 for y) and the threshold that part
# them, or an empty list
proc macro_cut { sinks x0 y0 x1 y1 } {
  foreach box $::gate_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if { $mx0 >= $x1 || $mx1 <= $x0 || $my0 >= $y1 || $my1 <= $y0 } {
      continue
    }
    set before {0 0}
    set after {0 0}
    foreach sink $sinks {
      lassign [pin_location $sink] x y
      if { $x <= $mx0 } { lset before 0 1 }
      if { $x >= $mx1 } { lset after 0 1 }
      if { $y <= $my0 } { lset before 1 1 }
      if { $y >= $my1 } { lset after 1 1 }
    }
    if { [lindex $before 0] && [lindex $after 0] } {
      return [list 0 [expr {($mx0 + $mx1) / 2}]]
    }
    if { [lindex $before 1] && [lindex $after 1] } {
      return [list 1 [expr {($my0 + $my1) / 2}]]
    }
  }
  return {}
}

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
  set cut [macro_cut $sinks [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  if { $cut != {} } {
    lassign $cut axis threshold
    set first {}
    set second {}
    foreach sink $sinks {
      if { [lindex [pin_location $sink] $axis] < $threshold } {
        lappend first $sink
      } else {
        lappend second $sink
      }
    }
    incr ::macro_splits
    return [concat [split_sinks $first $limit $span] [split_sinks $second $limit $span]]
  }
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

# Location of a gate: its cluster's centre, or where that falls on a macro
# (a cluster round a macro's corner), the sink nearest to the centre, so that
# legalization does not move the gate to another side of the macro
proc gate_location { cluster } {
  set sum_x 0
  set sum_y 0
  foreach sink $cluster {
    lassign [pin_location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $cluster]}]
  set cy [expr {$sum_y / [llength $cluster]}]
  foreach box $::gate_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if { $cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1 } {
      set best ""
      foreach sink $cluster {
        lassign [pin_location $sink] x y
        set length [expr {abs($x - $cx) + abs($y - $cy)}]
        if { $best == "" || $length < [lindex $best 0] } {
          set best [list $length $x $y]
        }
      }
      incr ::gates_off_macro
      return [lrange $best 1 2]
    }
  }
  return [list $cx $cy]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
set ::macro_splits 0
set ::gates_off_macro 0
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

  # The original gate moves to the centre of its first cluster, also where
  # the cluster is not split, since the placer may leave it outside its sinks
  $gate setLocation {*}[gate_location [lindex $clusters 0]]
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
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation {*}[gate_location $cluster]
    $clone setPlacementStatus PLACED
    incr clones
  }

}
global_connect
utl::info FLW 974 "[llength $gates] clock gates sized to $gate_master, $clones clones added, $::macro_splits clusters split at a macro, $::gates_off_macro gates moved off a macro"
