# Floorplan and scan targets of a placed frla database
# Run: FRLA_ODB=3_place.odb openroad -exit flow/check_floorplan.tcl
# FRLA_PATCH names a Tcl file that is sourced on the database first.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_common.tcl

read_db $::env(FRLA_ODB)
if { [info exists ::env(FRLA_PATCH)] && $::env(FRLA_PATCH) != "" } {
  source $::env(FRLA_PATCH)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail { text } {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find { path } {
  set inst [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} $path]]
  if { $inst == "NULL" } {
    fail "no instance $path"
  }
  return $inst
}

# Flow settings
set settings [dict create]
set config [open $flow_dir/config.mk]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line match name value] } {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {DIE_AREA "0 0 220.883 148.703" CORE_AREA "2.16 2.16 218.723 146.543"
                         MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if { ![dict exists $settings $name] || [dict get $settings $name] ne $expected } {
    fail "setting $name is not $expected"
  }
}

# Outline fixed at RTL freeze, and utilization
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
if { $outline ne "0.000 0.000 220.883 148.703" } {
  fail "die is $outline, not 0 0 220.883 148.703"
}
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set ratio [expr {$core_width / $core_height}]
if { abs($ratio - 1.5) > 0.02 } {
  fail [format "core is %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]
}
set core_box [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
if { $core_box ne "2.160 2.160 218.700 146.340" } {
  fail "core is $core_box, not 2.16 2.16 218.70 146.34"
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "core %.1f x %.1f um, utilization %.1f%%" $core_width $core_height $utilization]
if { $utilization > 70.0 } {
  fail [format "utilization %.1f%% is over 70%%" $utilization]
}

# Macros
proc box { inst } {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_side { inst } {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return [expr {[[$iterm getBBox] xMin] < $center ? "west" : "east"}]
    }
  }
}

set edge 2.2
for {set bank 0} {$bank < 4} {incr bank} {
  set low [find u_repack.g_video\[$bank\].u_video_lo.u_ram]
  set high [find u_repack.g_video\[$bank\].u_video_hi.u_ram]
  foreach inst [list $low $high] {
    if { $core_uy - [lindex [box $inst] 3] > $edge } {
      fail "[$inst getName] is not on the north edge"
    }
  }
  if { [pin_side $low] != "east" || [pin_side $high] != "west" ||
       [lindex [box $low] 2] > [lindex [box $high] 0] } {
    fail "video bank $bank: pin edges do not face one channel"
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  set inst [find g_lane\[$lane\].u_deskew.u_buffer.u_ram]
  lassign [box $inst] lx ly ux uy
  set quarter_lx [expr {$core_lx + $lane * $core_width / 4}]
  set quarter_ux [expr {$quarter_lx + $core_width / 4}]
  if { $ly - $core_ly > $edge || $lx < $quarter_lx - $edge || $ux > $quarter_ux } {
    fail "deskew macro of lane $lane is not on the south edge in its quarter"
  }
  if { [pin_side $inst] != "east" } {
    fail "deskew macro of lane $lane does not face its lane logic"
  }
}

# Queue pins: R0 or MY only, about 5 um clear of logic in front of the pin face
foreach path {u_repack.u_video_queue.u_ram u_repack.u_island_queue.u_ram} {
  set inst [find $path]
  if { [$inst getOrient] ni {R0 MY} } {
    fail "$path is turned [$inst getOrient]"
  }
  lassign [box $inst] lx ly ux uy
  if { [pin_side $inst] == "west" } {
    set zone [list [expr {$lx - 4.5}] $ly $lx $uy]
  } else {
    set zone [list $ux $ly [expr {$ux + 4.5}] $uy]
  }
  lassign $zone zone_lx zone_ly zone_ux zone_uy
  set inside 0
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if { [[$other getMaster] isBlock] || [is_repeater $master] || [string match TAP* $master] } {
      continue
    }
    lassign [box $other] other_lx other_ly other_ux other_uy
    if { $other_lx < $zone_ux && $other_ux > $zone_lx && $other_ly < $zone_uy && $other_uy > $zone_ly } {
      incr inside
    }
  }
  if { $inside > 0 } {
    fail "$inside logic cells in front of the pins of $path"
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY} } {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
}

# Pins by edge
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set die_height [expr {$die_uy - $die_ly}]

proc pin_edge { bterm } {
  global die_lx die_ly die_ux die_uy
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    if { abs($y - $die_ly) < 0.5 } { return [list south $x $y] }
    if { abs($y - $die_uy) < 0.5 } { return [list north $x $y] }
    if { abs($x - $die_lx) < 0.5 } { return [list west $x $y] }
    if { abs($x - $die_ux) < 0.5 } { return [list east $x $y] }
  }
  return [list none 0 0]
}

set lane_x {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  lassign [pin_edge $bterm] side x y
  if { [regexp {^rx_(clk|rst_n|valid|data)(\d)} $name match kind lane] } {
    set expected south
    dict lappend lane_x $lane $x
  } elseif { [regexp {^(core_|tun_|cfg_|scan_|test_mode)} $name] } {
    set expected north
  } elseif { [string match pt_in_* $name] } {
    set expected west
  } elseif { [string match pt_out_* $name] } {
    set expected east
  } else {
    set expected unknown
  }
  if { $side != $expected } {
    fail "pin $name is on the $side edge, not $expected"
  } elseif { $side in {west east} && abs($y - ($die_ly + $die_uy) / 2) > $die_height / 6 } {
    fail "pin $name is not at mid-height"
  }
}
for {set lane 1} {$lane < 4} {incr lane} {
  set previous [dict get $lane_x [expr {$lane - 1}]]
  if { [tcl::mathfunc::min {*}[dict get $lane_x $lane]] < [tcl::mathfunc::max {*}$previous] } {
    fail "lane $lane pins are not east of lane [expr {$lane - 1}]"
  }
}

# Routing layers of the pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { $layer ni {M4 M5} } {
        fail "pin [$bterm getName] is on $layer"
      }
    }
  }
}

# Pins, obstructions and special wires inside the die
# The abstract LEF's obstruction covers every shape of the block, so a shape
# past the die's edge makes the macro larger than its SIZE.
proc outside { box } {
  global die
  return [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
}

proc describe { box } {
  set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
  return [format "%s (%.3f %.3f %.3f %.3f)" $layer [microns [$box xMin]] \
    [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if { [outside $pin_box] } {
        fail "pin $name reaches past the die: [describe $pin_box]"
      }
      set inside_width [expr {min([$pin_box xMax], [$die xMax]) - max([$pin_box xMin], [$die xMin])}]
      set inside_height [expr {min([$pin_box yMax], [$die yMax]) - max([$pin_box yMin], [$die yMin])}]
      set inside_area [expr {max($inside_width, 0) * max($inside_height, 0) / double($dbu * $dbu)}]
      if { $inside_area < [$layer getArea] } {
        fail [format "pin %s has %.4f um2 inside the die, under the %s minimum of %.4f um2" \
          $name $inside_area [$layer getName] [$layer getArea]]
      }
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set tracks [$block findTrackGrid $layer]
      if { [$layer getDirection] == "VERTICAL" } {
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set grid [$tracks getGridX]
      } else {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set grid [$tracks getGridY]
      }
      if { $centre ni $grid } {
        fail "pin $name is off the [$layer getName] routing grid: [describe $pin_box]"
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  if { [outside [$obstruction getBBox]] } {
    fail "obstruction reaches past the die: [describe [$obstruction getBBox]]"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if { [outside $wire_box] } {
        fail "special wire of [$net getName] reaches past the die: [describe $wire_box]"
      }
    }
  }
}

# Scan: flops, gates and chains
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    dict set scan_flops $inst 0
  } elseif { [string match DFFHQN* $master] && ![is_sync_first_stage $inst] } {
    fail "flop [$inst getName] is not a scan flop"
  } elseif { [string match ICG* $master] &&
             [trace_source [$inst findITerm SE] 0] != [list port scan_en] } {
    fail "clock gate [$inst getName] has SE off scan_en"
  }
}

for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [trace_net_source [$scan_out getNet] 0] kind flop
  set length 0
  while { $kind == "inst" } {
    if { ![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] } {
      fail "chain $chain reaches [$flop getName], which is not a free scan flop"
      break
    }
    dict set scan_flops $flop 1
    incr length
    if { [clock_domain $flop] != $expected } {
      fail "chain $chain holds [$flop getName] on [clock_domain $flop], not $expected"
    }
    lassign [trace_source [$flop findITerm SI] 0] kind flop
  }
  if { $kind != "port" || $flop != "scan_in\[$chain\]" } {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  puts [format "chain %2d  %-9s %6d flops" $chain $expected $length]
}
dict for {flop seen} $scan_flops {
  if { !$seen } {
    fail "scan flop [$flop getName] is on no chain"
  }
}

# Verdict
if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
