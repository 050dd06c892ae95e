# Figures of doc/integration.rst that no own report prints: pins by edge, and the core_clk reference register
# Generator; it prints figures and gives no verdict.
# Run: PLATFORM_DIR=... FRLA_ODB=6_final.odb FRLA_SDC=constraints/frla_func.sdc FRLA_CORNER=slow|fast
#   FRLA_SPEF=<sign-off's SS.spef or FF.spef> openroad -no_init -no_splash -exit runs/integration_figures.tcl

source [file join [file dirname [file normalize [info script]]] .. flow timing_corner.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pins: edge, layer and span of each bus, positions in um from the die's lower left corner
if { $::env(FRLA_CORNER) eq "slow" } {
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if { [$box yMax] >= [$die yMax] } { set edge north; set at $x
        } elseif { [$box yMin] <= [$die yMin] } { set edge south; set at $x
        } elseif { [$box xMin] <= [$die xMin] } { set edge west; set at $y
        } else { set edge east; set at $y }
        regsub {\[[0-9]+\]$} [$bterm getName] "" bus
        set key [list $edge [[$box getTechLayer] getName] $bus]
        dict lappend groups $key $at
      }
    }
  }
  puts "pins: edge layer bus count from to (um)"
  foreach key [lsort -index 2 [lsort -index 0 [dict keys $groups]]] {
    set at [lsort -real [dict get $groups $key]]
    puts [format "pins %-6s %-3s %-16s %4d %8.2f %8.2f" {*}$key [llength $at] [lindex $at 0] [lindex $at end]]
  }
  puts [format "die %.3f x %.3f um" [expr {([$die xMax] - [$die xMin]) / double($units)}] \
    [expr {([$die yMax] - [$die yMin]) / double($units)}]]
}

# Reference register of the core-side budgets, and the mean arrival over all core_clk clock pins
# at_mean_arrival picks the register from the clock arrivals, which are right only once the SPEF is
# in, so the SDC is read again after it, as sign-off and the hand-off views read it.
read_sdc $::env(FRLA_SDC)
set reference [lindex $::core_arrival [expr {[lsearch $::core_arrival -reference_pin] + 1}]]
set reference_name [get_full_name $reference]
puts [format "reference %s arrival %.1f ps (late, rising), mean core_clk arrival %.1f ps, corner %s" \
  $reference_name [get_property $reference arrival_max_rise] [mean_clock_arrival core_clk] $::env(FRLA_CORNER)]
