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
set block [ord::get_db_block]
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
