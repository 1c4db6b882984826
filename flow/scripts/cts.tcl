# Clock tree

source flow/scripts/load_corners.tcl
source flow/scripts/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports/4_cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM and slice clock pins off the clock net. The tree builder
# would give them a macro tree of their own, clocked well before the flops.
set slice_master [expr {[info exists ::env(SLICE_MASTER)] ? $::env(SLICE_MASTER) : ""}]
set macro_pins {}
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      continue
    }
    $pin disconnect
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slice_pins $pin
    } else {
      lappend macro_pins $pin
    }
  }
}
puts "flow: [llength $macro_pins] macro and [llength $slice_pins] slice clock pins off the tree"

# Move the clock gates to the tree buffers' Vt, because each gate's
# delay counts in full into the insertion delay of its registers.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt] && $vt ne $::env(CTS_VT)} {
    $inst swapMaster [[ord::get_db] findMaster $stem$::env(CTS_VT)]
    incr gates
  }
}
puts "flow: $gates clock gates moved to $::env(CTS_VT)"

# build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -branching_point_buffers_distance $::env(CTS_BRANCH_DISTANCE)

# split long clock nets before balancing
source flow/scripts/clock_split.tcl

# buffer a clock port and return the net behind it
proc buffer_clock_port {block port buffer_name x y} {
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block [$port_net getName]_trunk]
  $trunk setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $trunk
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk
  puts "flow: clock port [$port_net getName] buffered by $buffer_name"
  return $trunk
}

# Drive the trunk from a buffer at the clock pin. The port's own driver
# would otherwise pull the whole wire to the slice centre, far over the
# clock slew limit.
set clock_net [$block findNet clk]
set clock_port [lindex [$clock_net getBTerms] 0]
set pin_box [$clock_port getBBox]
set trunk_net [buffer_clock_port $block $clock_port clkbuf_pin [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]]

# Buffer every other clock port the same way, since a port's driving
# cell cannot drive the root and delay buffers within the slew limit.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [[$port getNet] getName] eq "clk"} {
      continue
    }
    set port_box [$port getBBox]
    buffer_clock_port $block $port clkbuf_pin_[[$port getNet] getName] [$port_box xMin] [$port_box yMin]
  }
}

# Give each SRAM clock pin its own buffer beside it, fed like the nearest
# leaf buffer of the ungated tree, so that the SRAM is clocked in every
# cycle at the flops' depth without a long leaf wire.
set free_leaves [leaf_nets $clock_net]
puts "flow: [llength $free_leaves] leaf nets on the ungated tree"
set bank_index 0
foreach pin $macro_pins {
  lassign [pin_centre $pin] x y
  set best ""
  foreach net $free_leaves {
    lassign [pin_centre [$net getFirstOutput]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set name clkbuf_bank_$bank_index
  incr bank_index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "flow: [[$pin getInst] getName]/clk on $name beside it, fed like [$leaf_buffer getName]"
}

# feed the slices
set slice_feed ""
if {[llength $slice_pins]} {
  source flow/scripts/slice_feed.tcl
}
global_connect

# read the constraints again on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/latency_tree.txt
write_db $::env(STAGE_DIR)/4_1_tree.odb

# Balance the gated and free taps. Every early tap is raised toward a
# fixed target a buffer at a time, so that a tap that ends up a little
# late does not pull the others after it.
set ::delay_count 0
set stage_delay $::env(CTS_DELAY_STEP)
set target ""
set arrival_options {}

# With slices, the target is the mean arrival at the slices' registers,
# which is the arrival at each slice pin plus the slice's own mean
# insertion from its views. The top's register tree, or else the slice
# feed, is first delayed at its root by the difference.
if {[llength $slice_pins]} {
  set inside [regexp -inline {mean_ps ([0-9.]+)} [exec cat $::env(SLICE_CLOCK_FILE)]]
  if {$inside eq ""} {
    error "no mean_ps in $::env(SLICE_CLOCK_FILE)"
  }
  set inside [lindex $inside 1]
  report_worst_slack -max > /dev/null
  set pin_arrivals {}
  foreach pin $slice_pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
    lappend pin_arrivals [sta::time_sta_ui [$path arrival]]
  }
  set slice_arrival [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $inside}]
  set arrival_options {rise clk}
  set arrivals [net_arrivals {*}$arrival_options]
  set top_mean [mean_arrival $arrivals [leaf_nets $trunk_net]]
  set register_roots {}
  foreach load [$trunk_net getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getName] ne "clkbuf_slices"} {
      lappend register_roots [$load getName]
    }
  }
  # Round toward zero, because a late tap cannot be brought back.
  set stages [expr {int(($slice_arrival - $top_mean) / $::env(CTS_ROOT_DELAY_STEP))}]
  set ::env(CTS_DELAY_BUFFER_SAVED) $::env(CTS_DELAY_BUFFER)
  set ::env(CTS_DELAY_BUFFER) $::env(CTS_ROOT_DELAY_BUFFER)
  if {$stages > 0} {
    foreach pin_name $register_roots {
      delay_tap $block $pin_name $stages
    }
  } elseif {$stages < 0} {
    delay_tap $block clkbuf_slices/A [expr {-$stages}]
  }
  set ::env(CTS_DELAY_BUFFER) $::env(CTS_DELAY_BUFFER_SAVED)
  puts [format "flow: slice pins at %s ps, %.1f ps inside, top registers at %.1f ps, %d root delay buffers" \
    [join [lmap value $pin_arrivals {format %.1f $value}] " "] $inside $top_mean $stages]
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set pin_arrivals {}
  foreach pin $slice_pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
    lappend pin_arrivals [sta::time_sta_ui [$path arrival]]
  }
  set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $inside}]
  set fh [open $reports/slice_balance.txt w]
  puts $fh [format "slice clock pins %s ps, slice inside %.1f ps, target %.1f ps" \
    [join [lmap value $pin_arrivals {format %.1f $value}] " "] $inside $target]
  close $fh
}

# raise the early taps, at most three rounds
for {set round 0} {$round < 3} {incr round} {
  set means [dict create]
  set arrivals [net_arrivals {*}$arrival_options]
  dict for {tap entry} [tap_groups $block] {
    lassign $entry pin_name nets
    set mean [mean_arrival $arrivals $nets]
    if {$mean ne ""} {
      dict set means $tap [list $pin_name $mean]
    }
  }
  set earliest ""
  set latest ""
  dict for {tap entry} $means {
    set mean [lindex $entry 1]
    if {$earliest eq "" || $mean < $earliest} {
      set earliest $mean
    }
    if {$latest eq "" || $mean > $latest} {
      set latest $mean
    }
  }
  if {$target eq ""} {
    set target $latest
  }
  set added 0
  dict for {tap entry} $means {
    lassign $entry pin_name mean
    set stages [expr {round(($target - $mean) / $stage_delay)}]
    if {$stages > 0} {
      if {$tap eq "free"} {
        set regs [$block findNet clk_regs]
        if {$regs eq "NULL"} {
          puts "flow: no clk_regs net, free tap left as it is"
          continue
        }
        set pin_name [[[[$regs getFirstOutput] getInst] findITerm A] getName]
      }
      delay_tap $block $pin_name $stages
      incr added $stages
    }
  }
  puts [format "flow: balance round %d, tap means %.1f to %.1f ps against %.1f, %d delay buffers added" \
    $round $earliest $latest $target $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
global_connect

# legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/latency_before_repair.txt
report_worst_slack -max > $reports/wns_before_repair.txt
report_tns > $reports/tns_before_repair.txt
report_worst_slack -min > $reports/hold_before_repair.txt
puts "flow: before repair [exec cat $reports/wns_before_repair.txt], [exec cat $reports/hold_before_repair.txt]"
write_db $::env(STAGE_DIR)/4_2_balanced.odb

# repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 80

# Free the kit's hold buffers (HB*xp67) for hold repair only. Each bank
# input needs about 50 ps of hold at FF, which a delay cell gives in far
# fewer cells than a BUFx2 chain.
set hold_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization 80
set_dont_use $hold_cells

# repair slew and legalize
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report the repaired tree
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports/latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
puts "flow: after repair [exec cat $reports/wns.txt], [exec cat $reports/hold.txt]"

# Route the tree globally and report its clock slew there, because the
# placement estimate understates the slew of trunk nets. The guides are
# then cleared, since the route stage routes from scratch.
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_clock_slews $block 60 30 $reports/clock_slew_global.txt
foreach net [$block getNets] {
  $net clearGuides
}

write_db $::env(STAGE_DIR)/4_cts.odb
