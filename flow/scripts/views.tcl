# Block views for the top

# The port driver stays out of the view, which would otherwise count it
# into every arc (about 25 ps on this kit).
set ::no_port_driver 1
set ::clock_tree_built [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
source flow/scripts/load.tcl

# A routed slice is timed on its extracted parasitics and built tree, a
# placed one on placement estimates with ideal clocks.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
  estimate_parasitics -placement
}

set views $::env(STAGE_DIR)/views
file mkdir $views

# write the timing view at this run's corner
set view $views/rse_slice_$corner.lib
write_timing_model -library_name rse_slice_$corner -cell_name rse_slice $view

# derate the setup and hold constraints
source flow/scripts/view_constraints.tcl
derate_view_constraints $view

# write the abstract once, from the SS run
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rse_slice.lef
}

# Write the clock arrival inside the slice for the top's tree. The top's
# timer adds none of the view's clock tree delay at its clock pin, so the
# top balances against the mean late arrival at the slice's register and
# bank clock pins.
if {$::clock_tree_built} {
  report_worst_slack -max > /dev/null
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrivals found in the slice"
  }
  set arrivals [lsort -real $arrivals]
  set fh [open $views/rse_slice_${corner}_clock.txt w]
  puts $fh [format "pins %d min_ps %.1f mean_ps %.1f max_ps %.1f" [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  close $fh
  puts "flow: slice clock arrival at $corner: [exec cat $views/rse_slice_${corner}_clock.txt]"
}
