# Placement repair and timing report

source flow/scripts/load.tcl
source $platform/setRC.tcl
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# connect the supplies of added cells
global_connect

# Remove the placement buffers, which chain the scan enable through
# about 40 stages, so that gain buffering can build it as a tree. The
# command is reported as deprecated but still acts here.
remove_buffers

# Give every constant load its own tie cell, because synthesis leaves one
# of each kind with a net far beyond any slew limit.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# Scale the kit's signal wire RC by SCAN_ENABLE_WIRE_SCALE ('R C') for
# the scan enable's gain buffering only, because the kit's estimate
# understates its routed nets several times over. The scale comes from
# one routed net and is not fitted. Applied to every slew pass, it added
# buffers by the thousand and the global route overflowed.
proc kit_signal_rc {platform} {
  set fh [open $platform/setRC.tcl]
  set text [read $fh]
  close $fh
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
    error "no signal wire RC in $platform/setRC.tcl"
  }
  return [list $r $c]
}
lassign [kit_signal_rc $platform] kit_r kit_c
set scale [expr {[info exists ::env(SCAN_ENABLE_WIRE_SCALE)] ? $::env(SCAN_ENABLE_WIRE_SCALE) : "1 1"}]
if {[llength $scale] != 2} {
  error "SCAN_ENABLE_WIRE_SCALE must be 'R C': $scale"
}
proc repair_wire_rc {which} {
  upvar #0 kit_r kit_r kit_c kit_c scale scale
  if {$which eq "scaled"} {
    set_wire_rc -signal -resistance [expr {$kit_r * [lindex $scale 0]}] -capacitance [expr {$kit_c * [lindex $scale 1]}]
  } else {
    set_wire_rc -signal -resistance $kit_r -capacitance $kit_c
  }
  estimate_parasitics -placement
}

# Buffer the scan enable by gain on its own nets, with every other net
# held. On every net, gain buffering built wide buffers whose far inputs
# failed the slew limit once routed. The scaled estimate is set before
# buffer_ports, because set after it the repair stopped with EST-0104.
repair_wire_rc scaled
buffer_ports -inputs -outputs
set scan_enable_nets {}
foreach pin [get_pins -hierarchical */SE] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set scan_enable_nets [get_full_name $net] $net
  }
}
if {![dict size $scan_enable_nets]} {
  error "no scan enable net found"
}
set held {}
foreach net [get_nets -hierarchical *] {
  if {![dict exists $scan_enable_nets [get_full_name $net]]} {
    lappend held $net
  }
}
puts "flow: gain buffering on [dict size $scan_enable_nets] scan enable nets, [llength $held] nets held, signal wire RC scaled by $scale"
set_dont_touch $held
repair_design -slew_margin 10 -cap_margin 10 -buffer_gain 4.0
unset_dont_touch $held

# repair slew, capacitance and fanout on the kit's estimate
repair_wire_rc kit
repair_design -slew_margin 10 -cap_margin 10
global_connect

# repair setup on placement estimates
estimate_parasitics -placement
report_wns > $reports/wns_before_repair_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths_before_repair_timing.txt
report_tns > $reports/tns_before_repair_timing.txt
repair_timing -setup -setup_margin 0 -max_utilization 80

# Repair the slew that setup repair leaves, at a 20% margin because long
# gain-buffered nets passed a 10% margin and failed at their far pins.
repair_design -slew_margin 20 -cap_margin 20
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report timing at SS
estimate_parasitics -placement
report_tns > $reports/tns.txt
report_wns > $reports/wns.txt
report_worst_slack -max > $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# check that SLVT is at most 35% of the cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set fh [open $reports/vt.txt w]
dict for {vt count} $counts {
  puts $fh [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $fh
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "flow: SLVT %.1f%% of %d cells" $slvt $total]
if {$slvt > 35.0} {
  error "SLVT exceeds 35% of the cells"
}

# Stop on an unconstrained endpoint or a supply pin off the grid. Only
# the asynchronous reset pins may lack an input delay, since they are
# bound by set_max_delay instead.
sta::redirect_string_begin
check_setup -verbose
set unconstrained [sta::redirect_string_end]
set fh [open $reports/check_setup.txt w]
puts -nonewline $fh $unconstrained
close $fh
set findings {}
foreach line [split $unconstrained "\n"] {
  set word [string trim $line]
  if {$word eq "" || [regexp {input ports missing set_input_delay} $word] || $word in $::env(ASYNC_PORTS)} {
    continue
  }
  lappend findings $word
}
if {[llength $findings]} {
  puts $unconstrained
  error "check_setup is not clean: [lrange $findings 0 5]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/3_place.odb
