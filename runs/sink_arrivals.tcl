# Arrivals of core_clk at its register clock pins (SRAMs left out), and the port registers furthest from their mean
# Diagnostic; it prints figures and gives no verdict. The port registers are those of a sign-off run's audit
# (the port_register rows of timing/func/SS/audit.tsv).
# Run: PLATFORM_DIR=... FRLA_ODB=4_cts.odb FRLA_SDC=constraints/frla_func.sdc FRLA_CORNER=slow [FRLA_SPEF=SS.spef]
#   FRLA_AUDIT=<sign-off run>/timing/func/SS/audit.tsv openroad -no_init -no_splash -exit runs/sink_arrivals.tcl

source [file join [file dirname [file normalize [info script]]] .. flow timing_corner.tcl]

set ports {}
set audit [open $::env(FRLA_AUDIT)]
while { [gets $audit line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] eq "port_register" } {
    dict set ports [lindex $fields 1] 1
  }
}
close $audit
if { [dict size $ports] == 0 } {
  error "no port_register row in $::env(FRLA_AUDIT)"
}

set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if { ![string match fakeram* [get_property [$pin instance] ref_name]] } {
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
set sum 0.0
foreach sink $sinks {
  set sum [expr {$sum + [lindex $sink 1]}]
}
set mean [expr {$sum / [llength $sinks]}]
set sorted [lsort -real -index 1 $sinks]
puts [format "sinks %d mean %.1f earliest %.1f latest %.1f spread %.1f ps" [llength $sinks] $mean \
  [lindex $sorted 0 1] [lindex $sorted end 1] [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]

set apart {}
foreach sink $sinks {
  if { [dict exists $ports [lindex $sink 0]] } {
    lappend apart [list [expr {abs([lindex $sink 1] - $mean)}] {*}$sink]
  }
}
puts "port registers found [llength $apart] of [dict size $ports] listed"
foreach row [lrange [lsort -real -decreasing -index 0 $apart] 0 9] {
  lassign $row off name arrival
  puts [format "port %.1f ps from the mean, at %.1f ps: %s" $off $arrival $name]
}
