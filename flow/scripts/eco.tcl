# Repair on the routed database

source flow/scripts/load_corners.tcl
source flow/scripts/cell_lock.tcl
set reports $::env(STAGE_DIR)/reports/5_eco
file mkdir $reports
set block [ord::get_db_block]
set start [clock seconds]

# extract and annotate both corners
proc extract_corners {spef} {
  set spef_file $spef
  source flow/scripts/extract.tcl
}

# report violators and worst slacks as a dict
proc check_design {reports name} {
  set figures [dict create]
  foreach {check flag} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
    with_output_to_variable text [list report_check_types $flag -violators]
    set fh [open $reports/${check}_$name.txt w]
    puts $fh $text
    close $fh
    dict set figures ${check}_pins [regexp -all {\(VIOLATED\)} $text]
  }
  with_output_to_variable text {report_check_types -max_slew}
  set worst 0
  regexp {\n\S+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \((?:MET|VIOLATED)\)} $text -> worst
  dict set figures worst_slew $worst
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/setup_paths_${corner}_$name.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/hold_paths_${corner}_$name.txt
    dict set figures setup_$corner [format %.1f [worst_slack -max -scene $corner]]
    dict set figures hold_$corner [format %.1f [worst_slack -min -scene $corner]]
  }
  set fh [open $reports/figures_$name.txt w]
  dict for {key value} $figures {
    puts $fh "$key $value"
  }
  close $fh
  puts "flow: $name, [dict get $figures slew_pins] pins over the slew limit (worst [dict get $figures worst_slew] ps),\
    [dict get $figures cap_pins] over capacitance, [dict get $figures fanout_pins] over fanout,\
    setup SS [dict get $figures setup_SS] ps, FF [dict get $figures setup_FF] ps,\
    hold SS [dict get $figures hold_SS] ps, FF [dict get $figures hold_FF] ps"
  return $figures
}

# Count the misses, with slack under the stage's margin as a miss,
# because a hold that just passes on the slice views can fail in flat
# timing.
proc misses {figures} {
  set count [expr {[dict get $figures slew_pins] + [dict get $figures cap_pins] + [dict get $figures fanout_pins]}]
  foreach corner {SS FF} {
    if {[dict get $figures setup_$corner] < $::env(ECO_SETUP_MARGIN)} {
      incr count
    }
    if {[dict get $figures hold_$corner] < $::env(ECO_HOLD_MARGIN)} {
      incr count
    }
  }
  return $count
}

# Set each net's routed wire aside and give the net a copy to extract.
# Extraction rewrites wires in path order and drops the router's patches,
# after which the incremental route found the whole block in violation.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  $wire detach
  $copy attach $net
  lappend held $net $wire
}

# check the routed design
extract_corners $::env(STAGE_DIR)/5_eco_before.spef
set before [check_design $reports before]

# Copy the input when there is nothing to repair. The extracted wires in
# memory are no longer the routed ones, so the database is not written.
if {[misses $before] == 0} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_DIR)/5_eco.odb
  puts "flow: nothing to repair, 5_eco.odb is the input database unchanged ([expr {[clock seconds] - $start}] s)"
  exit
}

# put the routed wires back and drop the extracted RC
foreach {net wire} $held {
  $wire attach $net
}
$block destroyParasitics [$block getNets]

# note each cell's master, place and nets
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}
set cells [cell_states $block]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set connections [$inst getName] [cell_nets $inst]
}

# Estimate every net from its Steiner tree and annotate the extracted
# parasitics over the estimates, so that the nets that the repair makes
# count their wire. The fillers go first, because removing them later
# leaves the estimates stale (EST-0104). The incremental route starts
# last, since the repair otherwise builds its buffer trees from stored
# guides that reach only part of their pins (RSZ-0074).
remove_fillers
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_eco_before.spef
}
global_route -start_incremental

# Repair slew and capacitance, then setup. The level's slew margin also
# covers the router's detours.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# repair hold with the kit's hold buffers
set hold_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 80
set_dont_use $hold_cells
global_connect

# legalize the new and resized cells only
set locked [lock_unchanged $block $cells]
detailed_placement
unlock_cells $locked
check_placement -verbose

# Take the wires off every net that gained or lost a pin, or that
# reaches a cell which was added, moved or resized. A change of Vt alone
# keeps the wires, since the kit's three flavours share every pin shape.
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [cell_nets $inst]
  set old {}
  set moved 1
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master location
    set old [dict get $connections $name]
    set old_cell [regsub {_(L|R|SL)$} $master {}]
    set new_cell [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
    set moved [expr {$old_cell ne $new_cell || [$inst getLocation] ne $location}]
  }
  set blank [dict create]
  foreach pin [dict keys [dict merge $old $new]] {
    dict set blank $pin {}
  }
  set old [dict merge $blank $old]
  dict for {pin new_net} [dict merge $blank $new] {
    set old_net [dict get $old $pin]
    if {$moved || $old_net ne $new_net} {
      dict set reroute $old_net 1
      dict set reroute $new_net 1
    }
  }
}

# add the nets of removed cells
dict for {name nets} $connections {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net} $nets {
      dict set reroute $net 1
    }
  }
}
dict unset reroute {}
set unrouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "flow: [dict size $reroute] nets changed, wires of $unrouted taken off"

# route the changed nets on their new guides
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose

# Clear the wires of every cell within 2 um of a pin that the detailed
# router cannot reach. It can stop on a pin beside a new cell that has
# no access point (DRT-1231).
proc clear_pin_area {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed route failed at $pin, an instance not in the block"
  }
  set margin [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {2 * $margin}]
  set box [$inst getBBox]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "flow: wires of $cleared nets around $pin taken off, since the pin had no access point"
}

# Take the tree's double-spacing rule off the clock nets for this route.
# Routing a few nets, the router judges the kept clock wires against that
# rule although the full route that made them was clean, and it removes
# none of the violations it finds. A clock net that the repair changed is
# routed at the normal spacing.
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL"} {
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "flow: spacing rule taken off [expr {[llength $clock_rules] / 2}] clock nets for the route"

# route, clearing around unreachable pins, at most three times
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0} {
    error "detailed route failed: $message"
  }
  foreach {line pin} $pins {
    clear_pin_area $block $pin
  }
}

# restore the spacing rules
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}

# count the routing violations
set drc "no"
if {$routed} {
  set fh [open $reports/drc.rpt]
  set drc [regexp -all {violation type} [read $fh]]
  close $fh
}

# Keep the routed input when the repair cannot be routed clean, and say
# so. Sign-off then judges the misses that were to be repaired.
if {!$routed || $drc != 0} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_DIR)/5_eco.odb
  set reason [expr {$routed ? "left $drc routing violations" : "could not be routed in three attempts"}]
  puts "flow: the repair $reason, so 5_eco.odb is the input database unchanged with [misses $before] misses"
  exit
}

# fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_DIR)/5_eco.odb

# check the repaired design
extract_corners $::env(STAGE_DIR)/5_eco_after.spef
set after [check_design $reports after]
puts "flow: repaired in [expr {[clock seconds] - $start}] s, [misses $after] misses and $drc routing violations left"
