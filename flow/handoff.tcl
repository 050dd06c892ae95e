# Hand-off views of the final database at one corner
# Run: FRLA_ODB=... FRLA_CORNER=slow|fast FRLA_SPEF=... FRLA_VIEWS="lib lef" FRLA_OUT=DIR
#        openroad -no_init -no_splash -exit flow/handoff.tcl
#      FRLA_ODB=... FRLA_MODE=func|shift FRLA_CORNER=slow|fast FRLA_SIGNOFF=SIGNOFF_DIR FRLA_VIEWS=sdc FRLA_OUT=DIR
#        openroad -no_init -no_splash -exit flow/handoff.tcl
#
# Each corner runs in a session of its own, so that its timing view holds only that corner's delays, and each
# mode's constraints are written in a session of their own mode and corner.

set out $::env(FRLA_OUT)
file mkdir $out
set corner_name [expr {$::env(FRLA_CORNER) eq "slow" ? "SS" : "FF"}]
set views $::env(FRLA_VIEWS)

if { $views eq "sdc" } {
  # Standalone constraints of one mode and corner
  # at_mean_arrival picks the reference register from the clock arrivals, and these follow the libraries, the
  # parasitics and the order in which the SPEF and the SDC's loads are read. So the session reads what sign-off's
  # timing session of this mode and corner read, from its saved script, in sign-off's order. Sign-off's SEQ
  # libraries are its own copies, in which a clock gate passes the clock with SE held at 1 (shift).
  set mode $::env(FRLA_MODE)
  set signoff_timing $::env(FRLA_SIGNOFF)/timing/$mode/$corner_name
  set stream [open $signoff_timing/sta.tcl]
  set signoff_script [read $stream]
  close $stream
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach name {libs odb spef sdc vars} {
    if { ![regexp -line "^set ::so::$name .*$" $signoff_script line] } {
      error "$signoff_timing/sta.tcl sets no ::so::$name"
    }
    set signoff($name) [$reader eval $line]
  }
  interp delete $reader
  if { [lmap file $signoff(sdc) {file tail $file}] ne [list frla_$mode.sdc] } {
    error "sign-off's $mode timing read [lmap file $signoff(sdc) {file tail $file}], not frla_$mode.sdc"
  }

  # The hand-off database must be the one that sign-off timed
  if { [catch {exec cmp -s $::env(FRLA_ODB) $signoff(odb)}] } {
    puts "FAIL sign-off timed $signoff(odb), which is not $::env(FRLA_ODB)"
    exit 1
  }

  # Libraries, database and parasitics
  suppress_message STA 1212
  foreach library $signoff(libs) {
    read_liberty $library
  }
  read_db $signoff(odb)
  proc read_parasitics { spef } {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_parasitics $signoff(spef)

  # Constraints, from the project's root as sign-off reads them
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  dict for {name value} $signoff(vars) {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd [file dirname [file dirname [file normalize [info script]]]]
  source constraints/frla_$mode.sdc
  cd $here
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation

  # The loads that the SDC set after the first arrivals reach the timer only with the SPEF read again
  read_parasitics $signoff(spef)

  set sdc $out/frla_${mode}_$corner_name.sdc
  write_sdc -no_timestamp $sdc
  puts "wrote $sdc"

  # Reference registers against sign-off's
  # Sign-off lists the register that it took for each clock as "reference CLOCK PIN NS" in its facts file.
  set signoff_references {}
  set stream [open $signoff_timing/sta.tsv]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^reference\t(\S+)\t(\S+)\t} $line match clock pin] } {
      lappend signoff_references [list $clock $pin]
    }
  }
  close $stream
  set stream [open $sdc]
  set references {}
  foreach line [split [read $stream] \n] {
    if { [regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line match clock pin] } {
      lappend references [list $clock $pin]
    }
  }
  close $stream
  set references [lsort -unique $references]
  set signoff_references [lsort -unique $signoff_references]
  foreach reference $references {
    puts "reference [join $reference { }] [expr {$reference in $signoff_references ? "as sign-off" : "NOT sign-off's"}]"
  }
  if { [llength $signoff_references] == 0 || $references ne $signoff_references } {
    set missing [lmap reference $signoff_references {expr {$reference in $references ? [continue] : $reference}}]
    puts "FAIL frla_${mode}_$corner_name.sdc: references differ from sign-off's $mode timing at $corner_name, sign-off's [join $missing {, }] not taken"
    exit 1
  }
  puts "handoff: frla_${mode}_$corner_name.sdc takes sign-off's [llength $references] references"
  exit 0
}

source [file join [file dirname [file normalize [info script]]] timing_corner.tcl]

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
