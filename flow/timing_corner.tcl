# Timing session of one corner for the clock-tree and Gray-bus reports

if { [info exists ::env(PLATFORM_DIR)] } {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

switch -- $::env(FRLA_CORNER) {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default { error "FRLA_CORNER is '$::env(FRLA_CORNER)', not slow or fast" }
}

# Standard cells
# FF has two releases of the SIMPLE RVT library. We read only the first file of each family, the one that the
# platform's own flow reads, so that every cell has exactly one model.
source $platform_dir/liberty_suppressions.tcl
set library_count 0
foreach vt {LVT SLVT RVT} {
  set families {}
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*]] {
    regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $library] match family
    if { $family in $families } {
      continue
    }
    lappend families $family
    read_liberty $library
    incr library_count
  }
}

read_db $::env(FRLA_ODB)

# Macros
# The SRAM libraries have a single typical view, so both corners read the same file and the SDC derates it.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $macro_masters } {
    lappend macro_masters [$master getName]
    read_liberty $platform_dir/lib/NLDM/[$master getName].lib
    incr library_count
  }
}

# Constraints with propagated clocks
# The SDCs propagate every clock once ::clock_tree_built is set. On a database without clock trees the
# reports then measure the bare clock nets.
set ::clock_tree_built 1
read_sdc $::env(FRLA_SDC)

# Parasitics
# The flow builds its clock trees with clock wires estimated on M5, so the estimate here does the same.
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

# Edge of a clock pin that its register or macro acts on, from its setup or clock-to-output arcs
proc active_edge { pin } {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {setup "Reg Clk to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

if { [info exists ::env(FRLA_PATCH)] && $::env(FRLA_PATCH) ne "" } {
  source $::env(FRLA_PATCH)
  set parasitics "$parasitics, patched by [file tail $::env(FRLA_PATCH)]"
}

puts "database    $::env(FRLA_ODB)"
puts "constraints $::env(FRLA_SDC)"
puts "corner      $::env(FRLA_CORNER) ($library_corner libraries, $library_count files), parasitics $parasitics"
