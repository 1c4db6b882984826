# Flat timing of the top and its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set label $::env(FLAT_LABEL)
set unannotated_allowed $::env(FLAT_UNANNOTATED_MAX)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports
puts "flat: $mode at $corner, $label"

set failures {}
set figures [dict create label $label mode $mode corner $corner]
proc fail {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
}

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s:"
}

# write the summary for the driver and stop
proc finish {} {
  set summary [open $::reports/summary.txt w]
  dict for {key value} $::figures {
    puts $summary "$key $value"
  }
  foreach message $::failures {
    puts $summary "failure $message"
  }
  close $summary
  puts "flat: [elapsed] $::mode at $::corner done, [llength $::failures] failures"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc partition {name} {
  if {[regexp {^(u_slice_[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# check the inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) scripts/annotation.tcl scripts/timing_rules.tcl]
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
if {[llength $failures]} {
  finish
}

# kit views at one corner
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}

# The SRAMs have one typical view, which serves both corners.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The two clocks are asynchronous and their crossing is bounded by
# set_max_delay, so the missing common period is expected.
suppress_msg 1010

# Read the netlists of both levels. Black boxes are counted below
# rather than warned about one by one.
puts "flat: [elapsed] reading the netlists"
suppress_msg 198
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rse_top

# Every leaf must have a Liberty cell, except the kit's physical-only
# cells, which have no signal pins.
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    set cell [get_name [$instance cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr black_boxes $cell
    }
  }
}
dict for {cell count} $black_boxes {
  fail "link: $count instances of $cell have no timing view"
}

# each slice instance holds the whole slice
set slices {}
foreach cell [get_cells -quiet -filter "ref_name == rse_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  fail "link: [llength $slices] instances of rse_slice, 4 expected"
}
set leaf_counts {}
foreach instance [sta::network_leaf_instances] {
  dict incr leaf_counts [partition [get_full_name $instance]]
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical] || ![dict exists $leaf_counts $slice]} {
    fail "link: $slice is a black box, module rse_slice is missing from the slice netlist"
  }
}
puts "flat: [elapsed] leaf cells per partition: $leaf_counts"
dict set figures slices [llength $slices]
if {[llength $failures]} {
  finish
}

# parasitics, the slice's once for each instance
puts "flat: [elapsed] reading the parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Count unannotated drivers that have loads. CTS dummy loads and unused
# outputs drive nothing, so they need no parasitics.
source scripts/annotation.tcl
lassign [unannotated_drivers] annotation drivers
set unannotated {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
  }
  if {$pin in {"" NULL}} {
    fail "annotation: unknown driver $name in the annotation report"
    continue
  }
  if {[leaf_loads $pin]} {
    lappend unannotated $name
  }
}
write_annotation $reports/annotation.txt $annotation $unannotated
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail "annotation: report_parasitic_annotation gave no count"
}
puts "flat: [elapsed] [llength $unannotated] unannotated drivers with loads (at most $unannotated_allowed allowed)"
dict set figures unannotated [llength $unannotated]
if {[llength $unannotated] > $unannotated_allowed} {
  fail "annotation: [llength $unannotated] loaded nets without parasitics, for example [lrange $unannotated 0 4]"
}
if {[llength $failures]} {
  finish
}

# constraints of the top, as sign-off reads them, on the built tree
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival of the top's own
# registers, which is all that the top's run sees beside the slices'
# views. Stop the clock at each slice's root buffer while the SDC picks
# its reference register, or the slices' 18,000 registers move the
# reference 16 ps later at FF in func and hide a hold miss at the L2
# write port.
set slice_roots [get_pins -quiet [lmap slice $slices {string cat $slice /clkbuf_pin/A}]]
if {[llength $slice_roots] != [llength $slices]} {
  fail "constraints: [llength $slice_roots] slice clock root buffers found, [llength $slices] expected"
  finish
}
set_case_analysis 0 $slice_roots
read_sdc $::env(FLAT_SDC)
unset_case_analysis $slice_roots
set_propagated_clock [all_clocks]
if {[info exists ::core] && [llength $::core] == 4} {
  dict set figures reference [get_full_name [lindex $::core 3]]
  puts "flat: [elapsed] port budgets count from [dict get $figures reference]"
}

# The top's constraints derate only the tracker macros, since its own
# flow never loads the bank view. Give the banks inside the slices the
# slice constraints' 10% on top, for the same typical-only Liberty.
set_timing_derate -late -cell_delay 1.21 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x64]

# slack and total negative slack
puts "flat: [elapsed] timing the block"
set setup_ends [find_timing_paths -path_delay max -group_path_count 1]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1]
if {![llength $setup_ends] || ![llength $hold_ends]} {
  fail "timing: no constrained paths found"
  finish
}
dict set figures setup_wns [format %.1f [ps [sta::worst_slack_cmd max]]]
dict set figures setup_tns [format %.1f [ps [sta::total_negative_slack_cmd max]]]
dict set figures hold_wns [format %.1f [ps [sta::worst_slack_cmd min]]]
dict set figures hold_tns [format %.1f [ps [sta::total_negative_slack_cmd min]]]
puts "flat: setup [dict get $figures setup_wns] ps (TNS [dict get $figures setup_tns] ps),\
  hold [dict get $figures hold_wns] ps (TNS [dict get $figures hold_tns] ps)"

# worst paths of the block
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt

# worst paths into and out of each slice, through its pins except clk
set boundary [get_pins -filter "direction != input || name != clk" [lmap slice $slices {string cat $slice /*}]]
set crossings [open $reports/crossings.txt w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "flat: [elapsed] $check paths across the slice boundaries"
  set worst {}
  foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 100000 -endpoint_path_count 1] {
    set start_pin [[[$end path] start_path] pin]
    set end_pin [$end pin]
    set from [partition [get_full_name $start_pin]]
    set to [partition [get_full_name $end_pin]]
    set keys {}
    if {$from ne "top"} {
      lappend keys out_of_$from
    }
    if {$to ne "top"} {
      lappend keys into_$to
    }
    foreach key $keys {
      if {![dict exists $worst $key] || [$end slack] < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list [$end slack] $start_pin $end_pin]
      }
    }
  }

  # Path ends last only until the next search, so keep their pins.
  foreach slice $slices {
    foreach key [list into_$slice out_of_$slice] {
      if {![dict exists $worst $key]} {
        fail "timing: no $check path $key"
        dict set figures ${key}_$side none
        continue
      }
      lassign [dict get $worst $key] slack start_pin end_pin
      dict set figures ${key}_$side [format "%.1f %s %s" [ps $slack] [get_full_name $start_pin] [get_full_name $end_pin]]
      puts $crossings "==== $key, $check"
      sta::redirect_string_begin
      report_checks -path_delay $side -through $start_pin -through $boundary -to $end_pin \
        -fields {slew cap fanout} -digits 1
      puts $crossings [sta::redirect_string_end]
    }
  }
}
close $crossings

# latest rising arrival of each clock at every flop and SRAM, clock gates left out
puts "flat: [elapsed] clock arrivals"
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lappend sinks $pin
}
set arrivals {}
set other_clocks 0
set unclocked {}
set tree_pins {}
set register_arrivals {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set rising {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> name]} {
      continue
    }
    dict set rising $name $path
    if {![dict exists $latest $name] || [$path arrival] > [dict get $latest $name]} {
      dict set latest $name [$path arrival]
    }
  }
  $paths finish
  dict for {name path} $rising {
    foreach tree_pin [$path pins] {
      dict set tree_pins [get_full_name $tree_pin] $tree_pin
    }
  }
  dict set register_arrivals [get_full_name [$pin instance]] [dict map {name time} $latest {ps $time}]
  if {[dict exists $latest clk]} {
    lappend arrivals [list [ps [dict get $latest clk]] [get_full_name $pin]]
  } elseif {[dict size $rising]} {
    incr other_clocks
  } else {
    lappend unclocked [get_full_name $pin]
  }
}

# A sink that no rising clock edge reaches has no setup or hold check.
if {[llength $unclocked]} {
  fail "clock: no rising clock edge at [llength $unclocked] of [llength $sinks] sinks, for example [lrange $unclocked 0 4]"
}
if {![llength $arrivals]} {
  fail "clock: clk reaches no sink"
  finish
}
puts "flat: [elapsed] [llength $arrivals] sinks on clk, $other_clocks on other clocks"

# insertion, spread and percentiles
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
set low [lindex $arrivals [expr {int(0.01 * ($count - 1))}] 0]
set high [lindex $arrivals [expr {int(0.99 * ($count - 1))}] 0]
dict set figures clock_sinks $count
dict set figures insertion [format "%.1f %s" [lindex $last 0] [lindex $last 1]]
dict set figures earliest [format "%.1f %s" [lindex $first 0] [lindex $first 1]]
dict set figures skew [format %.1f [expr {[lindex $last 0] - [lindex $first 0]}]]
dict set figures skew_1_99 [format %.1f [expr {$high - $low}]]

# clock slew on every pin of the paths to the sinks, of either clock
set slew_max 0.0
set slew_pin ""
dict for {name pin} $tree_pins {
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [ps [$vertex slew $rf max]]
      if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin $name
      }
    }
  }
}
dict set figures clock_pins [dict size $tree_pins]
dict set figures clock_slew [format "%.1f %s" $slew_max $slew_pin]

# per partition
set report [open $reports/clock.txt w]
puts $report "Latest rising clk arrival at $count flop and SRAM clock pins, $mode at $corner with derates"
puts $report "Skew is the spread of these arrivals, the latest less the earliest."
puts $report ""
puts $report [format "%-10s %7s %10s %10s %10s" partition sinks earliest latest spread]
set groups {}
foreach arrival $arrivals {
  dict lappend groups [partition [lindex $arrival 1]] [lindex $arrival 0]
}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $report [format "%-10s %7d %10.1f %10.1f %10.1f" $group [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
puts $report ""
puts $report "latest    [dict get $figures insertion]"
puts $report "earliest  [dict get $figures earliest]"
puts $report "1st to 99th percentile: [format %.1f $low] to [format %.1f $high] ps"
puts $report "worst clock slew on [dict size $tree_pins] clock path pins: [dict get $figures clock_slew]"
close $report
puts [format "flat: insertion %.1f ps at %s, skew %s ps (1st to 99th percentile %s ps), clock slew %.1f ps at %s" \
  [lindex $last 0] [lindex $last 1] [dict get $figures skew] [dict get $figures skew_1_99] $slew_max $slew_pin]

# clock arrival at the registers of each port group
puts "flat: [elapsed] clock arrival at the port registers"
set port_groups {
  {L2 write} clk {l2_wr_valid[*] l2_wr_data[*] l2_wr_ready[*]}
  {L2 flush} clk {l2_fl_valid[*] l2_fl_data[*] l2_fl_ready[*]}
  {fabric acknowledgment} clk {fab_ack_valid fab_ack_data[*] fab_ack_ready}
  {fence handshake} clk {fence_req_valid fence_req_region[*] fence_req_ready fence_done_valid fence_done_region[*] fence_done_ready}
  {ring in} ring_clk {ring_in_valid ring_in_data[*] ring_in_ready}
  {ring out} ring_clk {ring_out_valid ring_out_data[*] ring_out_ready}
}
set report [open $reports/ports.txt w]
puts $report "Latest rising clock arrival at the registers of each port group, $mode at $corner with derates"
puts $report "The registers capture the group's inputs through logic alone or launch its outputs."
puts $report "Clock gates are left out."
puts $report ""
puts $report [format "%-22s %-9s %6s %10s %10s %10s %10s" group clock ports registers earliest latest spread]
foreach {group clock patterns} $port_groups {

  # capture registers of the inputs, launch registers of the outputs
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set port_count [expr {[llength $inputs] + [llength $outputs]}]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }

  # sort the pins into registers, clock gates and the rest
  set registers {}
  set gates 0
  set others {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_arrivals $instance]} {
      dict set registers $instance [dict get $register_arrivals $instance]
    } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
      incr gates
    } else {
      dict set others [get_full_name $pin] 1
    }
  }
  if {[dict size $others]} {
    puts "flat: ports: $group reaches [dict size $others] pins of other cells, for example [lrange [dict keys $others] 0 4]"
  }

  # The ring groups are timed from ring_clk, the others from clk. A
  # register that the group's clock does not reach fails the group.
  set times {}
  set off_clock {}
  dict for {instance clocks} $registers {
    if {[dict exists $clocks $clock]} {
      lappend times [dict get $clocks $clock]
    } else {
      lappend off_clock $instance
    }
  }
  if {[llength $off_clock]} {
    fail "ports: $group has [llength $off_clock] registers without a rising $clock arrival, for example [lrange $off_clock 0 4]"
  }
  if {![llength $times]} {
    fail "ports: $group has no register on $clock ($port_count ports)"
    puts $report [format "%-22s %-9s %6d %10d %10s %10s %10s" $group $clock $port_count 0 - - -]
    continue
  }

  # earliest and latest arrival
  set times [lsort -real $times]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  puts $report [format "%-22s %-9s %6d %10d %10.1f %10.1f %10.1f" $group $clock $port_count [llength $times] \
    $earliest $latest [expr {$latest - $earliest}]]
  puts [format "flat: ports: %s, %d registers on %s from %d ports (%d clock gate pins left out), %.1f to %.1f ps" \
    $group [llength $times] $clock $port_count $gates $earliest $latest]
}
close $report

# aging derate and transition limits in force
puts "flat: [elapsed] aging derate and transition limits"
source scripts/timing_rules.tcl
set rules [check_timing_rules $reports/rules.txt]
foreach rule $rules {
  fail "rules: $rule"
}
dict set figures rules [expr {[llength $rules] ? "FAIL" : "PASS"}]

finish
