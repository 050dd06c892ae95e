# Hand-off views of the final database at one corner
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_CORNER=slow|fast FRLA_SPEF=... FRLA_VIEWS="lib lef sdc" FRLA_OUT=DIR
#   openroad -no_init -no_splash -exit flow/handoff.tcl
#
# Each corner runs in a session of its own, so that its timing view holds only that corner's delays, and each
# mode's constraints are written in a session of their own, so that no setting of another mode or view is left
# in them. The GDS, the netlist and the SPEF are the flow's own (Makefile target handoff).

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

set out $::env(FRLA_OUT)
file mkdir $out
set corner_name [expr {$::env(FRLA_CORNER) eq "slow" ? "SS" : "FF"}]
set views $::env(FRLA_VIEWS)

# Standalone constraints
# at_mean_arrival picks its reference pin from the clock arrivals, so the SDC is read again now that the SPEF is
# in, as sign-off reads it. write_sdc then gives every command as OpenSTA resolved it, with nothing sourced.
if { "sdc" in $views } {
  read_sdc $::env(FRLA_SDC)
  set sdc $out/[file tail $::env(FRLA_SDC)]
  write_sdc -no_timestamp $sdc
  puts "wrote $sdc"
}

# Timing view
# The ports' driving cell would be counted into every arc of the timing view, and the router's own drivers are
# counted at its level. The view is therefore written with ideal input transitions.
if { "lib" in $views } {
  set_input_transition 0 [all_inputs]
  write_timing_model -library_name frla_$corner_name -cell_name frla $out/frla_$corner_name.lib
  puts "wrote $out/frla_$corner_name.lib"
}

if { "lef" in $views } {
  write_abstract_lef -bloat_occupied_layers $out/frla.lef
  puts "wrote $out/frla.lef"
}
