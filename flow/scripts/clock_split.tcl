# Clock net split

set split_count 0

# measure a net's pin span in um
proc split_net_span {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}] \
    [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}

# tell register clock pins from tree cells
proc split_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Split a net in two. Its driving buffer is replaced by two of its own
# type, both fed from the driver's input, so that no register gets an
# extra buffer level and arrives late.
proc split_clock_net {block net reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  lassign [split_net_span $net $dbu] span_x span_y

  # Cut the loads at the middle of the longer side of their span, so
  # that an outlying load is not paired with the far end.
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_centre $a] $axis] - [lindex [pin_centre $b] $axis]}
  }} $axis] $loads]
  set low [lindex [pin_centre [lindex $loads 0]] $axis]
  set high [lindex [pin_centre [lindex $loads end]] $axis]
  set middle [expr {($low + $high) / 2}]
  set first {}
  set second {}
  foreach load $loads {
    if {[lindex [pin_centre $load] $axis] <= $middle} {
      lappend first $load
    } else {
      lappend second $load
    }
  }

  # Place each new buffer at its half's centre. One farther than reach_um
  # from its feeder moves halfway back, so that the feeding net does not
  # take over the long wire.
  set feeder [$input_net getFirstOutput]
  set old_driver [$driver getInst]
  set master [$old_driver getMaster]
  foreach group [list $first $second] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [pin_centre $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$reach_um ne "" && $feeder ne "NULL"} {
      lassign [pin_centre $feeder] feed_x feed_y
      if {abs($feed_x - $x) + abs($feed_y - $y) > $reach_um * $dbu} {
        set x [expr {($x + $feed_x) / 2}]
        set y [expr {($y + $feed_y) / 2}]
      }
    }
    set name clksplit_$::split_count
    incr ::split_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $group_net
  }
  puts [format "flow: split net %s (%d loads, %.1f x %.1f um) in two, in place of %s" \
    [$net getName] [llength $loads] $span_x $span_y [$old_driver getName]]
  odb::dbInst_destroy $old_driver
  odb::dbNet_destroy $net
}

# Accept a net with two loads or more whose driving buffer is fed by
# another buffer. A split right below a clock gate would leave the gate
# driving two large buffers.
proc split_candidate {net} {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
    return 0
  }
  set feeder [$input_net getFirstOutput]
  if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads >= 2}]
}

# Read the split limits. CLOCK_SPLIT_UM holds two half-perimeter limits
# in um, for leaf nets (register loads only) and for the nets above them
# (tree buffers and clock gates only). CLOCK_SPLIT_FANOUT limits the
# loads of the upper nets. Longer or wider nets fail the clock slew limit.
set split_leaf_um Inf
set split_upper_um Inf
set split_fanout Inf
if {[info exists ::env(CLOCK_SPLIT_UM)]} {
  lassign $::env(CLOCK_SPLIT_UM) split_leaf_um split_upper_um
}
if {[info exists ::env(CLOCK_SPLIT_FANOUT)]} {
  set split_fanout $::env(CLOCK_SPLIT_FANOUT)
}

# split long nets, at most four passes
for {set pass 0} {$pass < 4} {incr pass} {
  set long_nets {}
  foreach net [$block getNets] {
    if {![split_candidate $net]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    # Count the loads by kind. The tree builder's dummy loads (a buffer or
    # inverter whose output drives nothing) count with either kind. A net
    # that feeds both registers and tree cells is left whole.
    set registers 0
    set buffers 0
    set dummies 0
    foreach load $loads {
      set load_inst [$load getInst]
      set load_cell [[$load_inst getMaster] getName]
      if {[split_is_register $load]} {
        incr registers
      } elseif {[string match ICG* $load_cell]} {
        incr buffers
      } elseif {[regexp {^(BUF|INV)} $load_cell]} {
        if {[[$load_inst findITerm Y] getNet] eq "NULL"} {
          incr dummies
        } elseif {[string match BUF* $load_cell]} {
          incr buffers
        }
      }
    }

    # pick leaf and upper nets over their limits
    lassign [split_net_span $net $dbu] span_x span_y
    if {$registers && $registers + $dummies == [llength $loads]} {
      if {[llength $loads] >= 4 && $span_x + $span_y > $split_leaf_um} {
        lappend long_nets [list $net ""]
      }
    } elseif {$buffers && $buffers + $dummies == [llength $loads]} {
      set reach [expr {$split_upper_um == Inf ? "" : $split_upper_um / 2.0}]
      if {$span_x + $span_y > $split_upper_um || [llength $loads] > $split_fanout} {
        lappend long_nets [list $net $reach]
      }
    }
  }
  if {![llength $long_nets]} {
    break
  }
  foreach entry $long_nets {
    split_clock_net $block {*}$entry
  }
}
puts "flow: $split_count split buffers on the clock tree"
