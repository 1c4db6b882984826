# Block views for the top

# The port driver stays out of the view, which would otherwise count it
# into every arc (about 25 ps on this kit).
set ::no_port_driver 1
source flow/scripts/load.tcl
source $platform/setRC.tcl
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
estimate_parasitics -placement

set views $::env(STAGE_DIR)/views
file mkdir $views

# timing view at this session's corner only
write_timing_model -library_name rse_slice_$corner -cell_name rse_slice $views/rse_slice_$corner.lib

# abstract, written once from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rse_slice.lef
}
