# Hand-off views of the final database at one corner
# Run: FRLA_ODB=... FRLA_SDC=... FRLA_CORNER=slow|fast FRLA_SPEF=... FRLA_OUT=DIR
#   openroad -no_init -no_splash -exit flow/handoff.tcl
#
# Each corner runs in a session of its own, so that its timing view holds only
# that corner's delays. The slow session also writes the abstract LEF and the
# functional constraints as OpenSTA resolved them. The GDS, the netlist and
# the SPEF are the flow's own (Makefile target handoff).

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

set out $::env(FRLA_OUT)
file mkdir $out
set corner_name [expr {$::env(FRLA_CORNER) eq "slow" ? "SS" : "FF"}]

# The ports' driving cell would be counted into every arc of the timing
# view, and the router's own drivers are counted at its level. The view is
# therefore written with ideal input transitions.
set_input_transition 0 [all_inputs]

write_timing_model -library_name frla_$corner_name -cell_name frla $out/frla_$corner_name.lib
puts "wrote $out/frla_$corner_name.lib"

if { $::env(FRLA_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/frla.lef
  write_sdc -no_timestamp $out/frla_func.sdc
  puts "wrote $out/frla.lef and $out/frla_func.sdc"
}
