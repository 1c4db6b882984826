# Clock tree

source flow/scripts/load_corners.tcl
set reports $::env(STAGE_DIR)/reports/4_cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the banks' clock pins off the net. The tree builder would give
# them a macro tree of their own, clocked well before the flops, and
# they are hung on the register tree below instead.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend bank_pins $pin
  }
}
puts "flow: [llength $bank_pins] bank clock pins off the tree"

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

# Drive the trunk from a buffer at the clock pin. The port's own driver
# would otherwise pull the whole wire to the slice centre, far over the
# clock slew limit.
set clock_net [$block findNet clk]
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_pin]
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
$pin_buffer setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach load [$clock_net getITerms] {
  $load disconnect
  $load connect $trunk_net
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $trunk_net

# Walk the tree from a net through buffers only, so that a clock gate
# starts a tree of its own. Returns the nets that drive register clocks.
proc leaf_nets {net} {
  set leaves {}
  set has_registers 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      set has_registers 1
    }
  }
  if {$has_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each bank a buffer of its own beside its clock pin, fed from the
# same net as the nearest leaf buffer of the ungated tree. The bank then
# sits at the flops' depth, clocked in every cycle, without a long leaf
# wire across the slice.
set free_leaves [leaf_nets $clock_net]
puts "flow: [llength $free_leaves] leaf nets on the ungated tree"
set bank_index 0
foreach pin $bank_pins {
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
global_connect

# constraints again, now counted from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/latency_tree.txt
write_db $::env(STAGE_DIR)/4_1_tree.odb

# Mean SS arrival at the register clock pins below each tap: the
# ungated tree, and each clock gate's own tree.
proc net_arrivals {} {
  report_worst_slack -max > /dev/null
  set sums [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend sums $net [sta::time_sta_ui [$path arrival]]
  }
  return $sums
}

proc mean_arrival {arrivals nets} {
  set values {}
  foreach net $nets {
    set name [string map {\\ ""} [$net getName]]
    if {[dict exists $arrivals $name]} {
      lappend values {*}[dict get $arrivals $name]
    }
  }
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}]
}

proc tap_groups {block} {
  set groups [dict create free [list [[$block findNet clk] getName] [leaf_nets [$block findNet clk]]]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      dict set groups [$inst getName] [list [[$inst findITerm CLK] getName] [leaf_nets [$output getNet]]]
    }
  }
  return $groups
}

# Delay a tap by a chain of buffers ahead of its input pin.
proc delay_tap {block pin_name stages} {
  set pin [$block findITerm $pin_name]
  set net [$pin getNet]
  lassign [pin_centre $pin] x y
  $pin disconnect
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clkdelay_${::delay_count}"
    incr ::delay_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $pin connect $net
}

# Balance gated and free taps: raise every tap whose registers are
# clocked early toward the latest tap's mean of the first round, a
# buffer at a time. The target stays fixed, so that a tap that ends up
# a little late does not pull every other tap after it.
set ::delay_count 0
set stage_delay $::env(CTS_DELAY_STEP)
set target ""
for {set round 0} {$round < 3} {incr round} {
  set means [dict create]
  set arrivals [net_arrivals]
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
        set pin_name [[[[$block findNet clk_regs] getFirstOutput] getInst] findITerm A]
        set pin_name [$pin_name getName]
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization 80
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

write_db $::env(STAGE_DIR)/4_cts.odb
