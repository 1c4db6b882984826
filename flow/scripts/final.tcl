# Final database, parasitics and timing

source flow/scripts/load_corners.tcl
set reports $::env(STAGE_DIR)/reports/6_final
file mkdir $reports

# Write the database and DEF first, since extraction drops the router's
# patches.
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v

# extract both corners
set spef_file $::env(STAGE_DIR)/6_final.spef
source flow/scripts/extract.tcl

# report timing at both corners
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $reports/hold_paths_$corner.txt
  report_clock_skew -scenes $corner > $reports/skew_$corner.txt
  report_clock_latency -scenes $corner > $reports/latency_$corner.txt
}

# report clock slew
source flow/scripts/clock_procs.tcl
report_clock_slews [ord::get_db_block] 60 30 $reports/clock_slew.txt
puts "flow: [lindex [split [exec cat $reports/clock_slew.txt] \n] 0]"

# Report insertion delay and skew from the late rising arrival at every
# register and bank clock pin, clock gates left out. report_clock_latency
# sets early against late arrivals and so adds the OCV derates to skew.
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
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set fh [open $reports/clock_arrival.txt w]
puts $fh [format "clock pins %d, late rising arrival at SS: min %.1f ps, max %.1f ps, spread %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $fh [format "1st to 99th percentile: %.1f to %.1f ps" \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]]]
close $fh
puts "flow: [exec cat $reports/clock_arrival.txt]"

# report electrical checks and area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/electrical_summary.txt
report_design_area
puts "flow: final [exec cat $reports/wns.txt], [exec cat $reports/tns.txt], [exec cat $reports/hold.txt]"
