# Global and detailed routing

source flow/scripts/load_corners.tcl
set reports $::env(STAGE_DIR)/reports/5_route
file mkdir $reports

# Route signals on M2 up to the level's top layer and the trunk nets on
# the clock layers. The router keeps leaf clock nets on the signal layers.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# global route
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
write_db $::env(STAGE_DIR)/5_1_global.odb

# Timing on the global routes. Repair is not run here: with it, one
# run went from -62 ps to -133 ps, as the incremental route took a
# repaired fanout net around the banks. The margins are set in the
# clock tree stage instead.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_wns.txt
report_tns > $reports/global_tns.txt
report_worst_slack -min > $reports/global_hold.txt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/global_setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/global_hold_paths_$corner.txt
}
puts "flow: global route [exec cat $reports/global_wns.txt], [exec cat $reports/global_tns.txt], [exec cat $reports/global_hold.txt]"

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it
# runs to show that.
check_antennas -report_file $reports/antenna_global.txt

# detailed route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/antenna.txt
write_db $::env(STAGE_DIR)/5_route.odb
