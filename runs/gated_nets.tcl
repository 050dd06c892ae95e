# Gated clock nets: span, macros in the way and clock slew, one corner
# Generator of the gated-net tables in runs/clock_slew.rst. It prints figures and gives no verdict.
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_LIB_CORNER=TT|SS|FF [FRLA_SPEF=...] PLATFORM_DIR=...
#   openroad -no_init -no_splash -exit runs/gated_nets.tcl
# Without FRLA_SPEF the wires are estimated from global routing where the database has it, else from placement,
# with clock wires on M5 as the flow estimates them.

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FRLA_LIB_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  set families {}
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $library] match family
    if { $family in $families } { continue }
    lappend families $family
    read_liberty $library
  }
}
read_db $::env(FRLA_ODB)
set block [ord::get_db_block]
set macro_boxes {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$master getName] ni $masters } {
      lappend masters [$master getName]
      read_liberty $platform_dir/lib/NLDM/[$master getName].lib
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(FRLA_SDC)
if { [info exists ::env(FRLA_SPEF)] && $::env(FRLA_SPEF) ne "" } {
  read_spef $::env(FRLA_SPEF)
  set parasitics "SPEF [file tail $::env(FRLA_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
set units [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } { continue }
  set xs {}
  set ys {}
  set worst 0.0
  set worst_pin ""
  set sinks 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
    incr sinks
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] x0 y0 x1 y1
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $units}]
  set crossed ""
  foreach box $macro_boxes {
    lassign $box name mx0 my0 mx1 my1
    if { $mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0 } {
      lappend crossed [format "%s(%.1f,%.1f)" $name [expr {double(min($x1,$mx1)-max($x0,$mx0))/$units}] [expr {double(min($y1,$my1)-max($y0,$my0))/$units}]]
    }
  }
  lappend rows [list $worst $span $sinks [$inst getName] $worst_pin [join $crossed ,]]
}
puts "database    $::env(FRLA_ODB)"
puts "corner      $corner, parasitics $parasitics"
set crossing 0
set shown 0
set max_span 0.0
foreach row $rows {
  if { [lindex $row 5] ne "" } { incr crossing }
  if { [lindex $row 1] > $max_span } { set max_span [lindex $row 1] }
}
puts [format "gated nets %d, widest span %.1f um (driver and sinks, half perimeter), nets with a macro inside their box %d" \
  [llength $rows] $max_span $crossing]
puts [format "%-9s %-8s %-5s %-44s %s" "slew ps" "span um" sinks "clock gate" "worst sink / macros in box"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  if { [incr shown] > 15 && [lindex $row 5] eq "" } { continue }
  lassign $row worst span sinks gate pin crossed
  puts [format "%-9.1f %-8.1f %-5d %-44s %s %s" $worst $span $sinks $gate $pin $crossed]
}
