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

# timing view at this session's corner only
set view $views/rse_slice_$corner.lib
write_timing_model -library_name rse_slice_$corner -cell_name rse_slice $view

# write_timing_model sets the derates aside while it times the inputs, so
# its setup and hold constraints hold the slice's clock and data delays
# underated, and the top saw hold into the slice 20 ps better than flat
# timing at FF. Measure each constraint again with the derates in force
# and put it in the view. Clock to output arcs stay underated, because
# the top derates them as the view's cell arcs.
set margins {}
set measured 0
foreach port [all_inputs -no_clocks] {
  foreach rf {rise fall} {
    foreach side {min max} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} {
          continue
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock [$end target_clk_delay]
        set margin [expr {($side eq "min" ? $clock - $data : $data - $clock) + [$end margin]}]
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst ne ""} {
        dict set margins "[get_name $port] $side $rf" [sta::time_sta_ui $worst]
        incr measured
      }
    }
  }
}

# replace the constraint values, pin by pin
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set pin ""
set side ""
set rf ""
set patched {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  }
  if {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
    set side [expr {$check eq "hold" ? "min" : "max"}]
  }
  regexp {^\s*(rise|fall)_constraint} $line -> rf
  if {$side ne "" && [regexp {^(\s*values\(")[-0-9.eE+]+("\);.*)$} $line -> head tail]} {
    if {![dict exists $margins "$pin $side $rf"]} {
      error "views: no derated $side constraint for $rf at $pin"
    }
    set line [format "%s%.5f%s" $head [dict get $margins "$pin $side $rf"] $tail]
    dict unset margins "$pin $side $rf"
  }
  lappend patched $line
}
if {[dict size $margins]} {
  error "views: [dict size $margins] derated constraints have no arc in the view, for example [lindex [dict keys $margins] 0]"
}
set handle [open $view w]
puts -nonewline $handle [join $patched \n]
close $handle
puts "flow: $measured setup and hold constraints of the view derated"

# abstract, written once from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rse_slice.lef
}

# Clock arrival inside the slice, for the top's tree. The top's timer
# adds none of the view's clock tree path delay at its clock pin, so the
# top balances against the mean late arrival at the slice's register
# and bank clock pins.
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
