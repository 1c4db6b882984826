# Clock net split

set split_count 0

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

proc split_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Split one net in two: its driving buffer is replaced by two of its own
# type, one at the centre of each half of the loads, both fed from the
# driver's input net, so that no sink gets a buffer more on its way.
# Splitting by adding a buffer level instead left some registers 50 ps
# after the others. The loads are cut at the middle of the longer side
# of their span, so that an outlying load is not paired with the far
# end. A new buffer that lies farther than reach_um from the buffer
# feeding it stands halfway between the two, so that the feeding net
# does not take over the long wire.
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

# Nets that this split can take: a buffer drives them, another buffer
# feeds that one, and they have two loads or more. A split below a clock
# gate left the gate driving two BUFx12f inputs, 87 ps at SS on the
# global routes of the slice.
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

# Split by span and fanout. CLOCK_SPLIT_UM gives two half-perimeter
# limits in um: one for leaf nets, whose loads are all register clock
# pins, and one for the nets above them, whose loads are all tree
# buffers and clock gates. CLOCK_SPLIT_FANOUT limits the loads of the
# upper nets. In the top built by the flow of b5a4ca1, a 13-load net of
# 235 um gave three leaf buffers 109 to 142 ps of input slew at SS, and
# a 25-register leaf net of 111 um gave eight registers 59 to 62 ps of
# clock slew at TT. In the routed top of 6a10eb3 a 3-load upper net of
# 105 um gave a leaf buffer of the clock gates' tree 64 ps at SS, and
# in the routed slice of d1bcf71 an upper net of the same tree with 8
# buffer loads over 18 x 14 um gave them up to 58 ps.
set split_leaf_um Inf
set split_upper_um Inf
set split_fanout Inf
if {[info exists ::env(CLOCK_SPLIT_UM)]} {
  lassign $::env(CLOCK_SPLIT_UM) split_leaf_um split_upper_um
}
if {[info exists ::env(CLOCK_SPLIT_FANOUT)]} {
  set split_fanout $::env(CLOCK_SPLIT_FANOUT)
}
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

    # The tree builder's dummy loads (buffers or inverters whose output
    # drives nothing) count with either kind. In the top of d1bcf71 two
    # leaf nets of the u_config capture gate, 88 and 85 um long, each
    # had an inverter as a dummy load, were left whole, and read up to
    # 66.1 ps at SS on the global routes. Nets that feed both registers
    # and tree cells are left as they are.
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
