# Power grid: core grid on M1, M2, M5, M6 and M7, macro grids, denser M7 over the video row

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Signals may use M7, so the router cannot reach straps below it: the block's
# supply pins are M7 straps across the whole core, which the router's M8
# straps drop onto. Vias between M6 and M7 need a cut pitch of 0.34 by
# 0.08 um, because pdngen's default array breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Video macros
# The eight 256x64 macros draw 1.6 W/mm2 over the north row, so the M7 straps
# over them are twice as dense and tied down to the core grid's M6. The grid
# has no M5 or M6 of its own, because pdngen would then cut the core straps
# around it and leave it floating. pdngen makes no pins of a macro grid, so
# flow/pins.tcl adds these straps to the supply pins.
define_pdn_grid -name video -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid video -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid video -layers {M4 M5}
add_pdn_connect -grid video -layers {M6 M7} -cut_pitch {0.34 0.08}

# Other macros, fed from the core grid's M5 straps
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "fakeram_256x64" } {
    lappend other_macros [$master getName]
  }
}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $other_macros] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
