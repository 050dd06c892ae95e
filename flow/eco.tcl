# ECO on the routed database
#
# Sourced after the fill step (POST_DENSITY_FILL_TCL), with 5_route.odb loaded
# at the slow and the fast corner; the step has already copied it to
# 6_1_fill.odb. The routed design is extracted with the platform's OpenRCX
# rules and timed at both corners. Where setup, hold, slew or capacitance
# miss, the misses are repaired on the extracted parasitics, the cells that
# did not change stay where they are, only the nets whose pins changed or
# moved are routed again (flow/eco_route.py), every other net keeps its wires
# exactly (flow/eco_wires.py), and the result is extracted and timed once
# more. It replaces 6_1_fill.odb only if it misses less than the routed
# database and its route ended clean.

set block [ord::get_db_block]
set ::eco_dir [file dirname [file normalize [info script]]]
set eco_dir $::eco_dir
set results $::env(RESULTS_DIR)

# Margins of the repair, in the SDC's units (ps); slew and capacitance in percent
set setup_margin 5
set hold_margin 5
set slew_margin 10
set cap_margin 10

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FRLA_SDC)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction runs in a session of its own on a written database. OpenRCX
# reorders the wires of the database that it extracts, and a detailed route
# in the same session then failed (runs/routing.rst).
proc eco_extract { odb name } {
  set script $::env(RESULTS_DIR)/$name.tcl
  set spef $::env(RESULTS_DIR)/$name.spef
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >$::env(LOG_DIR)/$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Misses of the extracted design: {setup hold slew capacitance}
proc eco_misses { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 990 [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  return [list $setup $hold $slews $caps]
}

# Slew and capacitance on the extracted parasitics
# repair_design estimates the wires of the nets that it judges from placement
# or global route, and this session has neither (EST-0027): in run v4 it judged
# the nets by their pins, inserted 12 buffers where nothing missed, and left the
# one extracted slew miss (an INVx1 driving 45 um, 0.330 ns against 0.32 ns).
# The drivers of the nets within the margin of a limit are resized instead, one
# drive strength up in the same family and threshold voltage, on the extracted
# parasitics, which stay valid for a resize. Clock nets, ports and macros are
# left alone and reported.
proc eco_near_limits { slew_margin cap_margin } {
  set report $::env(REPORTS_DIR)/6_0_eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_count 1000 > $report
  set channel [open $report]
  set section ""
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^max slew} $line] } {
      set section slew
    } elseif { [regexp {^max capacitance} $line] } {
      set section cap
    } elseif { $section ne "" && [regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $line \
                                     match pin limit value slack] } {
      set margin [expr {$section eq "slew" ? $slew_margin : $cap_margin}]
      if { $value > $limit * (1.0 - $margin / 100.0) } {
        lappend pins [list $section $pin $value $limit]
      }
    }
  }
  close $channel
  return $pins
}

proc eco_larger_master { master } {
  set name [$master getName]
  if { ![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name match family drive fast suffix] } {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { ![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$candidate getName] match c_family c_drive c_fast c_suffix]
           || $c_family ne $family || $c_suffix ne $suffix || $c_drive <= $drive
           || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins } {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern [$candidate getName]] } {
          set barred 1
        }
      }
      if { !$barred && ($best eq "" || $c_drive < [lindex $best 0]) } {
        set best [list $c_drive $candidate]
      }
    }
  }
  return [lindex $best 1]
}

# A net whose loads see far more slew than its driver puts out is bound by its
# wire, and a larger driver does not help: in run v5 a BUFx10 put out 67 ps
# and its 74 loads, 25 to 30 um away, saw up to 404 ps through 8 kohm of
# lower-metal wire; BUFx12, BUFx16f and BUFx24 took that only to 397 ps. The
# loads of such a net are split by location into clusters of at most
# split_loads pins and split_span um of half perimeter, and each cluster gets
# a buffer of its own at its centre.
set ::split_loads 16
set ::split_span 15.0
set ::split_buffer BUFx6f_ASAP7_75t_L

# Loads are pairs {x y pin}, split in half along the longer side
proc eco_cluster_loads { loads } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { [llength $loads] <= 1
       || ([llength $loads] <= $::split_loads && double($width + $height) / $units <= $::split_span) } {
    return [list $loads]
  }
  set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $keyed] / 2}]
  return [concat [eco_cluster_loads [lrange $keyed 0 [expr {$half - 1}]]] \
                 [eco_cluster_loads [lrange $keyed $half end]]]
}

proc eco_split_net { net driver_slew pin value limit } {
  set db_net [sta::sta_to_db_net $net]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $load]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $load]
  }
  set clusters [eco_cluster_loads $loads]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach cluster $clusters {
    incr index
    set x [expr {double([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]]) / [llength $cluster] / $units}]
    set y [expr {double([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]]) / [llength $cluster] / $units}]
    insert_buffer -buffer_cell $::split_buffer -net $net -load_pins [lmap load $cluster {lindex $load 2}] \
      -location [list $x $y] -buffer_name "eco_split_[$db_net getId]_$index" \
      -net_name "eco_split_net_[$db_net getId]_$index"
  }
  utl::info FLW 984 [format "slew at %s (%s against %s): %s drives %d loads at %s ps, split into %d clusters behind %s" \
    $pin $value $limit [get_full_name $net] [llength $loads] $driver_slew [llength $clusters] $::split_buffer]
}

proc eco_resize_drivers { slew_margin cap_margin } {
  set block [ord::get_db_block]
  set split {}
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    set done {}
    foreach entry [eco_near_limits $slew_margin $cap_margin] {
      lassign $entry kind pin value limit
      set net [get_nets -of_objects [get_pins $pin]]
      set driver ""
      foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
        set driver $candidate
      }
      if { $driver eq "" } {
        utl::warn FLW 987 "$kind at $pin ($value against $limit): its net has no cell driver, left alone"
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst eq "NULL" || [$inst getName] in $done } {
        continue
      }
      lappend done [$inst getName]
      set master [$inst getMaster]
      if { [$master isBlock] || [[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK" } {
        utl::warn FLW 987 "$kind at $pin ($value against $limit): driven by a macro or on a clock net, left alone"
        continue
      }
      # A net made by a split in this round has no parasitics yet
      set net_name [get_full_name $net]
      if { $net_name in $split || [string match eco_split_* $net_name]
           || [string match eco_split_* [$inst getName]] } {
        continue
      }
      set driver_slew [get_property $driver slew_max]
      if { $kind eq "slew" && $driver_slew < 0.5 * $value } {
        eco_split_net $net $driver_slew $pin $value $limit
        lappend split $net_name
        incr resized
        continue
      }
      set larger [eco_larger_master $master]
      if { $larger eq "" && $value < 0.97 * $limit } {
        utl::warn FLW 987 "$kind at $pin ($value against $limit): [$master getName] has no larger size, left alone"
        continue
      }
      if { $larger eq "" } {
        # No larger size, and the pin within 3% of its limit or over it: the
        # loads are split behind buffers, so that the driver sees only the
        # buffers' inputs (run v6: an AO21x2 driving the enables of a clock
        # gate and its clones, 353 ps against 320 ps)
        utl::info FLW 987 "$kind at $pin ($value against $limit): [$master getName] has no larger size, its loads are split"
        eco_split_net $net $driver_slew $pin $value $limit
        lappend split $net_name
        incr resized
        continue
      }
      utl::info FLW 986 "$kind at $pin ($value against $limit): [$inst getName] [$master getName] to [$larger getName]"
      $inst swapMaster $larger
      incr resized
    }
    if { $resized == 0 } {
      break
    }
  }
}

# Setup by resizing on the extracted parasitics
# In run v5 repair_timing stopped on the routed database with RSZ-0074 (it
# builds the parasitics of the nets that it changes from the global route
# guides, and one net's guides reached 1 of its 8 pins). The cells of the
# worst paths are then resized one drive strength up instead, round by round,
# and a round that makes the worst slack worse is taken back.
proc eco_setup_resize { margin } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_setup_paths.rpt
  for {set round 1} {$round <= 4} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if { $worst >= $margin } {
      break
    }
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $margin > $report
    set channel [open $report]
    set swaps {}
    set in_data 0
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^Startpoint} $line] } {
        set in_data 1
      } elseif { [regexp {data arrival time} $line] } {
        set in_data 0
      } elseif { $in_data && [regexp {\s(\S+)/(\S+) \((\S+)\)$} $line match inst_name pin_name master_name] } {
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" || [lsearch -exact -index 0 $swaps $inst] >= 0 } {
          continue
        }
        set master [$inst getMaster]
        if { [$master isBlock] || [string match SDF* $master_name] || [string match ICG* $master_name]
             || [string match DFF* $master_name] } {
          continue
        }
        set iterm [$inst findITerm $pin_name]
        if { $iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK" } {
          continue
        }
        set larger [eco_larger_master $master]
        if { $larger ne "" } {
          lappend swaps [list $inst $master]
          $inst swapMaster $larger
        }
      }
    }
    close $channel
    set new_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if { [llength $swaps] == 0 || $new_worst <= $worst } {
      foreach swap $swaps {
        lassign $swap inst master
        $inst swapMaster $master
      }
      utl::info FLW 983 [format "setup round %d: %d cells resized, worst slack %.1f to %.1f ps, taken back" \
        $round [llength $swaps] $worst $new_worst]
      break
    }
    utl::info FLW 983 [format "setup round %d: %d cells resized, worst slack %.1f to %.1f ps" \
      $round [llength $swaps] $worst $new_worst]
  }
}

# Only pins over their slew or capacitance limit start that repair. Run v4's
# sign-off read 2.3% more slew than the ECO's extraction, and a pin within 3%
# of its limit used to start it too, but run v8's ECO extraction equals
# sign-off's SPEF, and every change made near a limit is another net for the
# held route to fit between fixed wires (runs/eco.rst).
eco_extract $results/5_route.odb 6_0_eco_before
set before [eco_misses "before the ECO"]
lassign $before setup hold slews caps
if { $setup >= 0 && $hold >= $hold_margin && $slews == 0 && $caps == 0 } {
  utl::info FLW 991 "nothing to repair, the routed database stands"
  return
}

# Cells and nets before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set nets_before [$net getName] [lsort -integer $pins]
}

# Repair on the extracted parasitics
# Only the classes that miss are repaired, so that the fewest cells change
remove_fillers
global_route -start_incremental
if { $slews > 0 || $caps > 0 } {
  eco_resize_drivers $slew_margin $cap_margin
}
if { $setup < 0 } {
  if { [catch {repair_timing -setup -setup_margin $setup_margin -verbose} message] } {
    utl::warn FLW 982 "repair_timing stopped ($message), the worst paths' cells are resized instead"
    eco_setup_resize $setup_margin
  }
}
# Hold is repaired up to its margin at both corners. The flow SDC leaves
# scan_en and test_mode free, so shift paths are repaired with functional ones.
if { $hold < $hold_margin } {
  if { [catch {repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose} message] } {
    utl::warn FLW 982 "hold repair stopped ($message)"
  }
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep two sites from their neighbours, so that the
# unchanged cells' pins keep the access points that their wires use (run v3:
# a flop's D pin next to a changed cell was left with none, DRT-1231)
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName] } {
    lappend new_cells [get_cells $name]
  }
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
utl::info FLW 998 "[llength $new_cells] new or resized cells placed two sites apart from their neighbours"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells changed or moved, lose their wires
set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
    set inst_name [[$iterm getInst] getName]
    if { ![dict exists $cells_before $inst_name] } {
      set changed 1
      continue
    }
    set inst [$iterm getInst]
    lassign [dict get $cells_before $inst_name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if { $master ne [[$inst getMaster] getName] || $x != $new_x || $y != $new_y || $orient ne [$inst getOrient] } {
      set changed 1
    }
  }
  if { !$changed && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort -integer $pins]) } {
    set changed 1
  }
  if { $changed } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
set channel [open $results/6_0_eco_nets.txt w]
puts $channel [join $rerouted "\n"]
close $channel
utl::info FLW 992 "[llength $rerouted] nets to route again: [join $rerouted]"
global_route -end_incremental

orfs_write_db $results/6_0_eco_placed.odb

# Route of the changed nets alone
# A detailed route of the whole block rips up and reroutes every net near a
# violation and needs access to every pin, and in runs v3 to v8 it stopped on
# DRT-1231 at pins of cells that the ECO had not touched (runs/eco.rst). The
# route runs instead in a session of its own, in which every net that keeps its
# wire is special, so only the changed nets are routed.
# The held wires are fixed, so a violation against them that remains after a
# few rounds stays: on run v8's placed ECO 4 were left from the 5th to the 16th
# iteration at 40 s each. The route therefore ends after 20 iterations.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# Route in rounds
# A violation that the router reports against a held wire cannot be cleared
# while that wire is held, so after such a round the held nets named in it are
# routed again as well, in a new session from the placed database.
#
# The router's count alone is not the round's result: it does not apply the
# corner-spacing and end-of-line rules between its nets and the held nets'
# special wires (run v9: 0 violations, and 53 markers at sign-off, all new).
# After each round the router's checker runs on the written result with the
# held nets restored, in windows around the routed nets (flow/eco_check.py),
# and on the routed database before the ECO in the same boxes. A marker of the
# result that the database before did not have (same rule, layer and box) is
# new; the round is clean only with no new marker and none of the router's.
# Routing the held nets that the new markers name in a further round did not
# converge on run v9's placed ECO: 53 new markers with its 72 nets, 45 with
# the 43 held nets that they named, 57 with 41 more, since each net routed
# again meets the same unchecked rules against its own held neighbours. Nor
# did the other ways tried to make the router keep those rules against held
# wires (runs/eco.rst). One held round is therefore tried (the loop frees the
# named held nets if more rounds are set), and if it does not end clean the
# whole block is routed again from its guides.
set ::eco_rounds 1
proc eco_route_round { round routed_file } {
  set results $::env(RESULTS_DIR)
  set route_log $::env(LOG_DIR)/6_0_eco_route_$round.log
  set ::env(FRLA_ECO_FREE) $routed_file
  file delete -force $results/6_0_eco.odb
  catch {exec /usr/bin/time -v $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
           -python $::eco_dir/eco_route.py >$route_log 2>@1}
  set channel [open $route_log]
  set route_text [read $channel]
  close $channel
  foreach line [split $route_text "\n"] {
    if { [regexp {FLW-097[0-5]|Elapsed \(wall|Maximum resident} $line] } {
      puts [string range $line 0 400]
    }
  }
  if { ![regexp {FLW-0975\] wrote \S+, status 0} $route_text]
       || ![regexp {FLW-0972\] detailed route ended with (\d+) violations} $route_text match violations] } {
    utl::warn FLW 993 "round $round of the ECO's route failed ($route_log)"
    return -1
  }

  # The checker on the result and on the database before it, in the same boxes
  set boxes $results/6_0_eco_check_boxes_$round.txt
  set new_file $::env(REPORTS_DIR)/6_0_eco_check_new_$round.rpt
  file delete -force $boxes $new_file
  set ::env(FRLA_CHECK_NETS) $routed_file
  set ::env(FRLA_CHECK_BOXES) $boxes
  set ::env(FRLA_CHECK_NEW) $new_file
  foreach {label odb} [list after $results/6_0_eco.odb before $results/5_route.odb] {
    set ::env(FRLA_CHECK_ODB) $odb
    set ::env(FRLA_CHECK_REPORT) $::env(REPORTS_DIR)/6_0_eco_check_${label}_$round.rpt
    if { $label eq "before" } {
      set ::env(FRLA_CHECK_AFTER) $::env(REPORTS_DIR)/6_0_eco_check_after_$round.rpt
      set ::env(FRLA_CHECK_CACHE) $results/6_0_eco_check_cache
    } else {
      unset -nocomplain ::env(FRLA_CHECK_AFTER) ::env(FRLA_CHECK_CACHE)
    }
    set check_log $::env(LOG_DIR)/6_0_eco_check_${label}_$round.log
    catch {exec /usr/bin/time -v $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
             -python $::eco_dir/eco_check.py >$check_log 2>@1}
    set channel [open $check_log]
    set check_text [read $channel]
    close $channel
    if { ![regexp {FLW-0978\][^\n]*status 0} $check_text check_line] } {
      utl::warn FLW 993 "round $round: the check of the database $label the ECO failed ($check_log)"
      return -1
    }
    puts "round $round, database $label the ECO: [string range $check_line 10 end]"
  }
  unset ::env(FRLA_CHECK_AFTER) ::env(FRLA_CHECK_CACHE)
  if { ![regexp {FLW-0969\] (\d+) new markers} $check_text match new_count] || ![file exists $new_file] } {
    utl::warn FLW 993 "round $round: the markers were not compared ($check_log)"
    return -1
  }
  set ::eco_new_nets {}
  set channel [open $new_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { $line ne "" } {
      lappend ::eco_new_nets {*}[split [lindex [split $line "\t"] 3] " "]
    }
  }
  close $channel
  utl::info FLW 968 "round $round: the router ended with $violations violations, its checker found $new_count new markers"
  return [expr {$violations + $new_count}]
}

# Nets named in the router's violations
proc eco_violation_nets { report } {
  set nets {}
  if { [file exists $report] } {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*srcs:(.*)$} $line match sources] } {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
          lappend nets $name
        }
      }
    }
    close $channel
  }
  return [lsort -unique $nets]
}

set ::env(FRLA_ECO_PLACED) $results/6_0_eco_placed.odb
set ::env(FRLA_ECO_ROUTED) $results/6_0_eco.odb
set ::env(FRLA_ECO_ROUTE_ARGS) $route_args
# The checker's reports of the database before the ECO, by box, from this run only
file delete -force $results/6_0_eco_check_cache
set routed_file $results/6_0_eco_routed_nets.txt
set routed_nets $rerouted
set held_route 0
set ::eco_new_nets {}
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  set channel [open $routed_file w]
  puts $channel [join $routed_nets "\n"]
  close $channel
  set violations [eco_route_round $round $routed_file]
  if { $violations == 0 } {
    set held_route 1
    break
  }
  if { $violations < 0 || $round == $::eco_rounds } {
    break
  }
  set freed {}
  foreach name [lsort -unique [concat [eco_violation_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt] $::eco_new_nets]] {
    set net [$block findNet $name]
    if { $name ni $routed_nets && $net != "NULL" && ![$net isSpecial] } {
      lappend freed $name
    }
  }
  if { [llength $freed] == 0 } {
    utl::warn FLW 993 "round $round of the ECO's route ended with $violations violations on no held net"
    break
  }
  if { [file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt] } {
    file copy -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt
  }
  utl::info FLW 966 "round $round ended with $violations violations, [llength $freed] held nets are routed again too: [join $freed]"
  set routed_nets [concat $routed_nets $freed]
}

if { $held_route } {
  # Held nets, wire by wire, against the routed database
  set ::env(FRLA_WIRES_BEFORE) $results/5_route.odb
  set ::env(FRLA_WIRES_AFTER) $results/6_0_eco.odb
  set ::env(FRLA_WIRES_CHANGED) $routed_file
  set ::env(FRLA_WIRES_REPORT) $::env(REPORTS_DIR)/6_0_eco_wires.rpt
  catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -python $eco_dir/eco_wires.py \
           >$::env(LOG_DIR)/6_0_eco_wires.log 2>@1}
  set channel [open $::env(LOG_DIR)/6_0_eco_wires.log]
  set wires_text [read $channel]
  close $channel
  if { ![regexp {FLW-0976\][^\n]*} $wires_text wires_line] } {
    regexp {FLW-0977\][^\n]*} $wires_text wires_line
    utl::warn FLW 993 "the ECO changed wires of nets that it did not route again ([expr {[info exists wires_line] ? $wires_line : "no result, see $::env(LOG_DIR)/6_0_eco_wires.log"}]), the routed database stands"
    return
  }
  utl::info FLW 976 [string range $wires_line 10 end]
} else {
  # Full route from the guides, in a session of its own
  # The fall-back keeps no wire. In runs v3 to v8 it ran in this session, on a
  # database whose pins kept the access points stored by the first route, and
  # stopped on DRT-1231 at pins of unchanged cells (runs/eco.rst). It now runs
  # like the held route in a session of its own that clears them
  # (flow/eco_route.py with FRLA_ECO_ALL=1). With no held net, the router's own
  # count covers every rule, as in the detailed route stage.
  utl::warn FLW 967 "the held route did not end clean, every signal net is routed again from its guides"
  set full_args [lsearch -all -inline -not -exact $route_args -droute_end_iter]
  set ::env(FRLA_ECO_ROUTE_ARGS) [lsearch -all -inline -not -exact $full_args 20]
  set ::env(FRLA_ECO_ALL) 1
  set ::env(FRLA_ECO_FREE) ""
  set route_log $::env(LOG_DIR)/6_0_eco_route_full.log
  file delete -force $results/6_0_eco.odb
  catch {exec /usr/bin/time -v $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
           -python $::eco_dir/eco_route.py >$route_log 2>@1}
  unset ::env(FRLA_ECO_ALL)
  set channel [open $route_log]
  set route_text [read $channel]
  close $channel
  foreach line [split $route_text "\n"] {
    if { [regexp {FLW-0965|FLW-097[0-5]|Elapsed \(wall|Maximum resident} $line] } {
      puts [string range $line 0 400]
    }
  }
  if { ![regexp {FLW-0975\] wrote \S+, status 0} $route_text]
       || ![regexp {FLW-0972\] detailed route ended with (\d+) violations} $route_text match violations] } {
    utl::warn FLW 993 "the ECO's full route failed ($route_log), the routed database stands"
    return
  }
  utl::info FLW 972 "full route ended with $violations violations"
  if { $violations != 0 } {
    utl::warn FLW 993 "the ECO's full route ended with $violations violations, the routed database stands"
    return
  }
}

eco_extract $results/6_0_eco.odb 6_0_eco_after
lassign [eco_misses "after the ECO"] new_setup new_hold new_slews new_caps

# The ECO stands only if no slack got worse where it missed and none fell below
# zero, and if fewer pins miss their slew or capacitance limit, or as many miss
# and a slack that missed grew
set better [expr {$new_setup >= min(0, $setup) && $new_hold >= min(0, $hold)
                  && ($new_slews + $new_caps < $slews + $caps
                      || ($new_slews + $new_caps == $slews + $caps
                          && ($new_setup > $setup || $new_hold > $hold)))}]
if { $better } {
  file copy -force $results/6_0_eco.odb $results/6_1_fill.odb
  utl::info FLW 994 "the ECO stands: 6_1_fill.odb is the repaired database"
} else {
  utl::info FLW 995 "the ECO missed more than the routed database, which stands"
}
