# Verilog netlist of a placed or routed frla database for simulation

read_db $::env(FRLA_ODB)
if { [info exists ::env(FRLA_PATCH)] && $::env(FRLA_PATCH) != "" } {
  source $::env(FRLA_PATCH)
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FRLA_NETLIST)
