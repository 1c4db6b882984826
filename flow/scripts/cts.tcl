# Clock tree

source flow/scripts/load_corners.tcl
source flow/scripts/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports/4_cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' and blocks' clock pins off the clock nets. The tree
# builder would give them a macro tree of their own, clocked well before
# the flops. SRAMs are hung on the register tree below instead, and
# hardened slices get a feed of their own.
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

# Move the clock gates to the tree buffers' threshold voltage. Each
# sits in series with a gated register group, so its delay counts into
# the insertion delay in full.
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

# Split the tree's long nets where the level asks for it
# (CLOCK_SPLIT_UM), before the delays are balanced.
source flow/scripts/clock_split.tcl

# Put a buffer at a clock port, move the port's loads behind it, and
# return the new net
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

# Buffer every other clock port the same way. The ring clock's port
# drove its root and delay buffers directly, 63 ps at SS on the routed
# top of 6a10eb3 from the port's driving cell.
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

# Give each SRAM clock pin a buffer of its own beside it, fed from the
# same net as the nearest leaf buffer of the ungated tree. The SRAM then
# sits at the flops' depth, clocked in every cycle, without a long leaf
# wire across the block.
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

# Feed the slices by a tree of their own from the pin buffer
# (slice_feed.tcl).
set slice_feed ""
if {[llength $slice_pins]} {
  source flow/scripts/slice_feed.tcl
}
global_connect

# constraints again, now counted from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/latency_tree.txt
write_db $::env(STAGE_DIR)/4_1_tree.odb

# Balance gated and free taps: raise every tap whose registers are
# clocked early toward the latest tap's mean of the first round, a
# buffer at a time. The target stays fixed, so that a tap that ends up
# a little late does not pull every other tap after it.
set ::delay_count 0
set stage_delay $::env(CTS_DELAY_STEP)
set target ""
set arrival_options {}

# With slices, the target is the mean arrival at the slices' registers:
# the arrival at each slice's clock pin plus the slice's own mean
# insertion from its routed views. The whole register tree of the top,
# or the slice feed, is first delayed at its root by the difference.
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
  # Round toward zero: the taps are raised to the target one buffer at
  # a time below, but a tap that is late cannot be brought back.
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

# tree legal in the rows
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/latency_before_repair.txt
report_worst_slack -max > $reports/wns_before_repair.txt
report_tns > $reports/tns_before_repair.txt
report_worst_slack -min > $reports/hold_before_repair.txt
puts "flow: before repair [exec cat $reports/wns_before_repair.txt], [exec cat $reports/hold_before_repair.txt]"
write_db $::env(STAGE_DIR)/4_2_balanced.odb

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 80
# Hold repair may use the kit's hold buffers (HB*xp67), which the
# general dont-use list bars with the other thin cells. Each bank input
# needs about 50 ps of hold at FF, and a delay cell gives it in fewer
# cells than BUFx2 chains: in the first tree, about 2,600 BUFx2 hold
# buffers took the slice from 51% to 57% utilization. They are barred
# again before the slew repair that follows.
set hold_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization 80
set_dont_use $hold_cells
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# figures after repair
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

# Route the repaired tree globally and report the clock slew on the
# global routes, which the placement estimate does not show: on the
# slice of d1bcf71 it gave a trunk net of the clock gates' tree 24 ps at
# SS, and its global and final routes 61 and 58 ps. The guides are then
# cleared, since the route stage routes from scratch.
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
