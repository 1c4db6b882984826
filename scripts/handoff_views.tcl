# Top views for integration

# Leave the port driver out of the view, as for the slice's views: the
# model would otherwise count it into every arc.
set ::no_port_driver 1
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_thread_count $::env(FLOW_THREADS)

# routed parasitics on the built tree
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# timing view at this session's corner only
set library $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$corner.lib
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $library

# setup and hold constraints with the derates in force, as in the slice's
source flow/scripts/view_constraints.tcl
derate_view_constraints $library
puts "handoff: wrote $library"

# abstract, written once from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "handoff: wrote $::env(VIEW_LEF)"
}
