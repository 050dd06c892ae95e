# Placement regions by instance path

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Database names keep a backslash before brackets that are not bus indices
proc db_name { path } {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $path]
}

proc macro_box { path } {
  set box [[[ord::get_db_block] findInst [db_name $path]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Macro pin channels
# The channels between paired pin edges stay open to logic. The global placer
# subtracts every placement blockage from the free area of each region below,
# and blockages over the five channels (about 2,200 um2) would leave the small
# regions with negative room (GPL-0305).

# Placement regions
# Members are placed inside their region, and other logic may share it.
# Region edges go on the 0.432 by 2.16 um grid of the macros, so that they
# fall on site and row boundaries.
proc region { name lx ly ux uy prefixes {extra {}} } {
  set lx [expr {round($lx / 0.432) * 0.432}]
  set ux [expr {round($ux / 0.432) * 0.432}]
  set ly [expr {round($ly / 2.16) * 2.16}]
  set uy [expr {round($uy / 2.16) * 2.16}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $extra {
    $group addInst $inst
    incr count
  }
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" } {
      continue
    }
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if { [string first [db_name $prefix] $inst_name] == 0 } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 920 [format "Region %s: %d instances in (%.3f %.3f) (%.3f %.3f)" \
    $name $count $lx $ly $ux $uy]
  if { $count == 0 } {
    utl::error FLW 921 "Region $name matches no instance"
  }
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_ly + $core_uy) / 2}]

# Flops that drive output ports, through buffers and inverters
# Synthesis names a flop after the port that it drives, so the second
# pass-through stage is found by its outputs as well as by its name.
proc port_flops { pattern } {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL" } {
      lassign [trace_net_source [$bterm getNet] 0] kind source
      if { $kind == "inst" && [is_flop [[$source getMaster] getName]] } {
        lappend flops $source
      }
    }
  }
  set names [lsort -unique [lmap flop $flops {$flop getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

# Pass-through stages at the west and east edges, at mid-height
set stage_width 12.0
set stage_height 40.0
region pass_stage1 $core_lx [expr {$middle_y - $stage_height / 2}] \
  [expr {$core_lx + $stage_width}] [expr {$middle_y + $stage_height / 2}] \
  {u_passthrough.stage1_}
region pass_stage2 [expr {$core_ux - $stage_width}] [expr {$middle_y - $stage_height / 2}] \
  $core_ux [expr {$middle_y + $stage_height / 2}] \
  {u_passthrough.stage2_} [port_flops pt_out_*]

# Lane front-ends, each beside its deskew macro and its pins
set lane_width 24.0
set lane_height 20.0
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [macro_box g_lane\[$lane\].u_deskew.u_buffer.u_ram] lx ly ux uy
  region lane$lane [expr {$ux + 1.08}] $core_ly [expr {$ux + 1.08 + $lane_width}] \
    [expr {$core_ly + $lane_height}] \
    [list g_lane\[$lane\].u_lane_rx. g_lane\[$lane\].u_elastic. g_lane\[$lane\].u_rx_reset.]
}
