# One read-back session of the hand-off views, as the router reads them
# Run: FRLA_HANDOFF=DIR FRLA_READ=abstract FRLA_POWER=TOML openroad -no_init -no_splash -exit flow/handoff_read.tcl
#      FRLA_HANDOFF=DIR FRLA_READ=sdc FRLA_READ_SDC=FILE FRLA_READ_CORNER=SS|FF FRLA_READ_LIBS=LIST sta -no_init -no_splash -exit flow/handoff_read.tcl

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set handoff $::env(FRLA_HANDOFF)

proc fail { text } {
  puts "FAIL $text"
}

switch -- $::env(FRLA_READ) {
  abstract {
    # Abstract and timing views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $handoff/frla.lef
    read_liberty $handoff/frla_SS.lib
    read_liberty $handoff/frla_FF.lib

    set master [[ord::get_db] findMaster frla]
    if { $master eq "NULL" } {
      fail "frla.lef has no macro frla"
      exit 1
    }
    set lef_pins {}
    set supply_pins {}
    foreach term [$master getMTerms] {
      if { [$term getSigType] in {POWER GROUND} } {
        lappend supply_pins [$term getName]
      } else {
        lappend lef_pins [$term getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    puts "frla.lef: macro frla, [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um, [llength $lef_pins] signal pins"
    foreach library {frla_SS frla_FF} {
      set cell [get_lib_cells -quiet $library/frla]
      if { [llength $cell] != 1 } {
        fail "$library.lib has no cell frla"
        continue
      }
      # Buses are listed beside their bits, and the supply pins appear in both views
      set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
      set lib_pins [lsort [lmap name $names {
        expr {$name in $supply_pins || [lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]]
      puts "$library.lib: cell frla, [llength $lib_pins] signal pins"
      if { $lib_pins ne $lef_pins } {
        set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        fail "$library.lib and frla.lef differ: [llength $missing] LEF pins not in the Liberty, [llength $extra] the other way ([lrange [concat $missing $extra] 0 4])"
      }
    }

    # Supply pins against the feed points of the drop analysis
    # Sign-off feeds the grid at these points, so the router must reach each of them through a pin of its net.
    set stream [open $::env(FRLA_POWER)]
    set power [read $stream]
    close $stream
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach net {VDD VSS} {
      set term [$master findMTerm $net]
      if { $term eq "NULL" } {
        fail "frla.lef has no pin $net"
        continue
      }
      set shapes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
        }
      }
      set start [string first "sources.$net " $power]
      set end [string first "\n\]" $power $start]
      if { $start < 0 || $end < 0 } {
        fail "[file tail $::env(FRLA_POWER)] has no list sources.$net"
        continue
      }
      set list [string range $power $start $end]
      set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list]
      puts "supply $net: [llength $shapes] pin shapes in frla.lef, [expr {[llength $points] / 4}] feed points in [file tail $::env(FRLA_POWER)]"
      set fed [dict create]
      foreach {match layer x y} $points {
        set on ""
        foreach shape $shapes {
          lassign $shape shape_layer x1 y1 x2 y2
          if { $shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
            set on $shape
            break
          }
        }
        if { $on eq "" } {
          fail "$net feed point $layer ($x, $y) lies on no $net pin shape of frla.lef"
        } else {
          dict incr fed $on
        }
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        puts [format "supply %s %s %8.3f %8.3f %8.3f %8.3f  %2d feed points" $net $layer $x1 $y1 $x2 $y2 \
          [expr {[dict exists $fed $shape] ? [dict get $fed $shape] : 0}]]
      }
    }
  }
  sdc {
    # Cells and macros as sign-off's timing of this mode and corner read them
    if { [llength $::env(FRLA_READ_LIBS)] == 0 } {
      fail "no libraries given for the corner"
      exit 1
    }
    foreach library $::env(FRLA_READ_LIBS) {
      read_liberty $library
    }
    puts "libraries: [llength $::env(FRLA_READ_LIBS)] files of sign-off's $::env(FRLA_READ_CORNER) timing"

    # Netlist, constraints and parasitics
    read_verilog $handoff/frla.v
    link_design frla
    puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
    read_sdc $::env(FRLA_READ_SDC)
    puts "constraints: [file tail $::env(FRLA_READ_SDC)], clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    read_spef $handoff/frla.spef
    puts "parasitics: frla.spef"

    check_setup -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  default {
    error "FRLA_READ is '$::env(FRLA_READ)', not abstract or sdc"
  }
}
