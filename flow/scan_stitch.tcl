# Scan chains, stitched by location after the first global placement

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set core_chains 12

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_domain $inst] $inst
  }
}
foreach domain [dict keys $domains] {
  if { ![regexp {^(core_clk|rx_clk[0-3])$} $domain] } {
    utl::error FLW 940 "[llength [dict get $domains $domain]] scan flops on clock '$domain'"
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order: rows of 2.16 um from the top down, alternately east and west
proc snake { flops } {
  set band_height [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {-int($y / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chain members
# Chains 0 to 3 take the flops of rx_clk0 to rx_clk3, chains 4 to 15 those of
# core_clk.
set chains [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  if { [dict exists $domains rx_clk$lane] } {
    dict set chains $lane [snake [dict get $domains rx_clk$lane]]
  }
}

# Core flops are cut into slices of equal count by x. Each slice is split
# again by x into a half walked down and a half walked up, so that every chain
# starts and ends near the scan pins on the north edge.
set by_x {}
foreach inst [dict get $domains core_clk] {
  lappend by_x [list [lindex [center $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set total [llength $by_x]
for {set slice 0} {$slice < $core_chains} {incr slice} {
  set first [expr {$slice * $total / $core_chains}]
  set last [expr {($slice + 1) * $total / $core_chains - 1}]
  set members [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  set half [expr {[llength $members] / 2}]
  set down [snake [lrange $members 0 [expr {$half - 1}]]]
  set up [lreverse [snake [lrange $members $half end]]]
  dict set chains [expr {4 + $slice}] [concat $down $up]
}

# Stitching
# SDFH has only QN, so every hop inverts the shifted data.
proc port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 941 "No port $name"
  }
  return $bterm
}

# Output port drivers left without loads once a scan output is rewired
proc remove_dead_drivers { insts } {
  while { [llength $insts] > 0 } {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm isSpecial] } {
        continue
      }
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
          set live 1
        }
      } else {
        lappend inputs $net
      }
    }
    if { $live } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set driver [output_driver $net]
      if { $driver != "" } {
        lappend insts [$driver getInst]
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first / last"]
dict for {chain flops} $chains {
  set scan_in [port "scan_in\[$chain\]"]
  set scan_out [port "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach inst $flops {
    set input [$inst findITerm SI]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] "scan_hop_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  set old [$scan_out getNet]
  set old_name ""
  set drivers {}
  if { $old != "NULL" } {
    set old_name [$old getName]
    set driver [output_driver $old]
    $scan_out disconnect
    if { $driver != "" } {
      lappend drivers [$driver getInst]
    }
  }
  $scan_out connect $previous

  # The tie cell that held the port low may go with its net, so look the net up again
  remove_dead_drivers $drivers
  if { $old_name != "" } {
    set old [[ord::get_db_block] findNet $old_name]
    if { $old != "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }

  set clock [clock_domain [lindex $flops 0]]
  puts $report [format "%-6d %-9s %7d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
utl::info FLW 942 "Stitched [dict size $chains] scan chains"
