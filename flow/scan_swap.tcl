# Scan flops and clock-gate test enables
# scan_replace crashes on asap7, so the swap is done directly in the database.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to swap
# Reset synchronizers have an asynchronous clear and map to DFFASRHQN, which
# has no scan twin. The first stage of every data synchronizer stays a plain
# flop, so that no chain passes through it.
set swaps {}
set kept_sync {}
set kept_other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![is_flop $master] } {
    continue
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master match drive vt] } {
    lappend kept_other "[$inst getName] $master"
  } elseif { [is_sync_first_stage $inst] } {
    lappend kept_sync [$inst getName]
  } else {
    lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Swap
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if { $output != "NULL" } {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Clock-gate test enables
# Yosys ties SE low on the gates that it infers. Every gate must open in shift.
set moved_gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net != $scan_enable } {
    if { $net != "NULL" } {
      set driver [output_driver $net]
      if { $driver != "" } {
        lappend ties [$driver getInst]
      }
      $enable disconnect
    }
    $enable connect $scan_enable
    incr moved_gates
  }
}

# Ties left without loads
# They are removed in name order, so that the database reuses their ids in the
# same order on every run.
set tie_names [lsort -unique [lmap tie $ties {$tie getName}]]
foreach name $tie_names {
  set tie [$block findInst $name]
  set output [lindex [$tie getITerms] end]
  foreach iterm [$tie getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# Report
set report [open $::env(REPORTS_DIR)/2_scan_swap.txt w]
puts $report "scan flops          [llength $swaps]"
puts $report "synchronizer stage1 [llength $kept_sync]"
puts $report "other flops         [llength $kept_other]"
puts $report "gates moved to scan_en $moved_gates"
puts $report "\nsynchronizer first stages"
foreach name [lsort $kept_sync] {
  puts $report "  $name"
}
puts $report "\nflops without a scan twin"
foreach line [lsort $kept_other] {
  puts $report "  $line"
}
close $report
utl::info FLW 910 "Scan swap: [llength $swaps] scan flops, [llength $kept_sync] synchronizer\
  first stages and [llength $kept_other] other flops kept, $moved_gates gate enables on scan_en"
