# Global and detailed routing

source flow/scripts/load_corners.tcl
source flow/scripts/cell_lock.tcl
set reports $::env(STAGE_DIR)/reports/5_route
file mkdir $reports

# Route signals on M2 up to the level's top layer and the trunk nets on
# the clock layers. The router keeps leaf clock nets on the signal layers.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Give every trunk net the level's trunk rule. The router assigns layers
# to nets with a rule first, and it lowered a trunk net without one whole
# to M3 or M4 when one of its edges found no room on the clock layers. A
# trunk net drives only buffers, inverters, clock gates and partitions.
# The top's rule keeps the default width and spacing, because its clock
# nets route without the tree's double spacing (clock_rules.py).
proc is_trunk {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name in $::env(MACROS)} {
        return 0
      }
    } elseif {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        return 0
      }
    } elseif {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule $::env(TRUNK_RULE)]
if {$trunk_rule eq "NULL"} {
  create_ndr -name $::env(TRUNK_RULE) -spacing {*1} -width {*1}
  set trunk_rule [$block findNonDefaultRule $::env(TRUNK_RULE)]
}
set trunk_nets 0
set given 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_trunk $net]} {
    continue
  }
  incr trunk_nets
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    incr given
  }
}
puts "flow: $given of $trunk_nets trunk nets given $::env(TRUNK_RULE)"

# Block the tracks beside the level's straps on its clock layers for the
# global router only. It counted a gcell row under a strap pair as having
# a track left, put trunk segments there, and the detailed router then
# moved them to M4 off their guides.
set strap_blocks {}
if {[info exists ::env(STRAP_BLOCKAGE_LAYERS)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(STRAP_BLOCKAGE_LAYERS)} {
          continue
        }
        set layer [$box getTechLayer]
        set halo [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set area [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}]]
        } else {
          set area [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
        }
        lappend strap_blocks [odb::dbObstruction_create $block $layer {*}$area]
      }
    }
  }
  puts "flow: [llength $strap_blocks] strap blockages for the global router"
}

# route globally
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
write_db $::env(STAGE_DIR)/5_1_global.odb

# report timing on the global routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_wns_before_repair.txt
report_tns > $reports/global_tns_before_repair.txt
puts "flow: global route before repair [exec cat $reports/global_wns_before_repair.txt], [exec cat $reports/global_tns_before_repair.txt]"

# Repair slew and capacitance on the global routes with 20% margins, then
# setup with a 10 ps margin. The router detours short nets to two or three
# times their span, which the placement repair cannot see.
set before [cell_states $block]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Repair hold on the global routes with the kit's hold buffers. The
# level's margin (ROUTE_HOLD_MARGIN) covers the hold that is lost from
# the global to the detailed routes.
set hold_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 80
set_dont_use $hold_cells
global_connect

# Legalize only the cells that the repair added, resized or moved, and
# route the changed nets again. With every cell free, the legalizer
# shifted neighbours whose nets the incremental route then detoured, and
# the repaired slack was lost.
set locked [lock_unchanged $block $before]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt -verbose

# run the level's second round, if it has one
if {[info exists ::env(ROUTE_SECOND_ROUND)]} {
  source $::env(ROUTE_SECOND_ROUND)
}

# hand the straps' tracks back to the detailed router
foreach obstruction $strap_blocks {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(STAGE_DIR)/5_1_repaired.odb

# report the repaired global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_wns.txt
report_tns > $reports/global_tns.txt
report_worst_slack -min > $reports/global_hold.txt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/global_setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/global_hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -violators > $reports/global_electrical.txt
puts "flow: global route [exec cat $reports/global_wns.txt], [exec cat $reports/global_tns.txt], [exec cat $reports/global_hold.txt]"

# Check antennas. The ASAP7 technology LEF has no antenna rules, so this
# finds nothing and only shows that.
check_antennas -report_file $reports/antenna_global.txt

# route in detail
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/antenna.txt
write_db $::env(STAGE_DIR)/5_route.odb
