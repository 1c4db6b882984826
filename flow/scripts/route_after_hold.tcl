# Second repair round on the global routes

# Repair the slew that the hold buffers leave once the incremental route
# has detoured their nets, then hold again with the same margin, and the
# slew of the new hold buffers last.
estimate_parasitics -global_routing
set before [cell_states $block]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 80
set_dont_use $hold_cells
repair_design -slew_margin 20 -cap_margin 20
global_connect

# legalize the changed cells and route their nets
set locked [lock_unchanged $block $before]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_hold.rpt -verbose
