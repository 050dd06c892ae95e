# SRAM clock pins on the register tree, then timing repair with the tree

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

# Buffer of the free flops: at SS a BUFx2 clocks them about 10 ps before the
# gated flops, and a BUFx4f about 20 ps before (runs/clock_tree.rst)
if { ![info exists ::free_buffer] } {
  set ::free_buffer BUFx2_ASAP7_75t_L
}

proc distance { object_a object_b } {
  set box_a [$object_a getBBox]
  set box_b [$object_b getBBox]
  return [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2
               + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
}

# Clock gates on the tree
# Each gate takes the place of the flop that represented it (cts_pre.tcl), and
# the flop goes back behind its gate. A gated flop is then clocked one gate
# delay after the tree's leaf.
foreach entry $::gate_representatives {
  lassign $entry gate_name flop_name pin_name gated_name
  set sink [[$block findInst $flop_name] findITerm $pin_name]
  set leaf_net [$sink getNet]
  $sink disconnect
  $sink connect [$block findNet $gated_name]
  [[$block findInst $gate_name] findITerm CLK] connect $leaf_net
}
utl::info FLW 979 "[llength $::gate_representatives] clock gates hung on the leaves of their flops"

# Free flops
# Flops without a gate hang on the same leaves, one gate delay too early. The
# free flops of each leaf net move behind one buffer at their centre, whose
# delay stands for the gate's.
set free_master [[ord::get_db] findMaster $::free_buffer]
set free_groups [dict create]
foreach inst [$block getInsts] {
  if { ![is_flop [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [output_driver $net]
  if { $driver != "" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  dict lappend free_groups [$net getId] $clock_pin
}
set free_buffers 0
dict for {net_id pins} $free_groups {
  set net [odb::dbNet_getNet $block $net_id]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr free_buffers
  set buffer [odb::dbInst_create $block $free_master "clkbuf_free_$free_buffers"]
  set free_net [odb::dbNet_create $block "clknet_free_$free_buffers"]
  $free_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $free_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $free_net
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 980 "$free_buffers buffers of $::free_buffer put before the free flops"

# SRAM clock pins
# Each SRAM pin hangs on the nearest leaf net of its clock's tree through a
# short chain of buffers beside the pin, long enough that the SRAM is clocked
# with the median register of the clock. The register leaves lie far from the
# north row, so a bare wire to one of them would clock the video macros up to
# 100 ps late, and the gate tree's leaves alone would clock them early.
# The chain has at least one buffer, so that no SRAM clock pin loads a register
# leaf: in run v7 the two video[2] macros hung bare on one leaf (0 buffers),
# which then drove 60 fF at 78 ps of slew and clocked the tunnel-output gates
# on it 35 ps late, the port clock skew miss of that run (runs/clock_slew.rst).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Each buffer adds about 30 ps, and the first about 13 ps more for its wire
set stage_delay 30.0
set first_wire 13.0

proc median_register_arrival { clock } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { ![string match fakeram* [get_property [$pin instance] ref_name]] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc nearest_leaf { root clock_pin } {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match "clknet_leaf_*_$root*" [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set length [distance $clock_pin [$iterm getInst]]
        if { $best == "" || $length < [lindex $best 0] } {
          set best [list $length $net $iterm]
        }
      }
    }
  }
  return $best
}

set chains {}
foreach entry $::sram_clocks {
  lassign $entry inst_name root
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  set leaf [nearest_leaf $root $clock_pin]
  if { $leaf == "" } {
    utl::error FLW 972 "no leaf net of $root for $inst_name"
  }
  lassign $leaf length net driver
  set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set target [median_register_arrival $root]
  set arrival [get_property [get_pins $driver_pin] arrival_max_rise]
  set stages [expr {max(1, round(($target - $arrival - $first_wire) / $stage_delay))}]

  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set input_net $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_${stage}_[[$clock_pin getInst] getId]"]
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "clknet_sram_${stage}_[[$clock_pin getInst] getId]"]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
  $clock_pin connect $input_net
  lappend chains [list $inst_name $stages [$net getName] $arrival $target \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach chain $chains {
  lassign $chain inst_name stages net_name arrival target length
  set clock_pin [get_pins "$inst_name/clk"]
  utl::info FLW 973 [format "%s: %d buffers from %s (%.1f um, %.0f ps), clock at %.0f ps for a target of %.0f ps" \
    $inst_name $stages $net_name $length $arrival [get_property $clock_pin arrival_max_rise] $target]
}

# Timing repair at both corners
# The port budgets follow the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
source $::env(FRLA_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
