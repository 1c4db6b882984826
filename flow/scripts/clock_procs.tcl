# Clock tree procedures

# Find the nets below a net that drive register clocks. The walk passes
# buffers only, so that a clock gate starts a tree of its own.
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

# find a pin's centre
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the SS arrival at every register clock pin by net. Without
# arguments the later of rise and fall counts at every register, and
# with an edge and a clock only that edge at that clock's registers.
proc net_arrivals {{edge ""} {clock ""}} {
  report_worst_slack -max > /dev/null
  set sums [dict create]
  set pins [expr {$clock eq "" ? [get_pins -hierarchical */CLK] : [all_registers -clock $clock -edge_triggered -clock_pins]}]
  foreach pin $pins {
    if {$edge eq ""} {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    } else {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    }
    if {$path eq "NULL"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend sums $net [sta::time_sta_ui [$path arrival]]
  }
  return $sums
}

# average the arrivals over a set of nets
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

# group the leaf nets by tap, ungated tree and clock gates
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

# delay a tap by a buffer chain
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

# report clock pin slew at SS
proc report_clock_slews {block limit count file} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    }
  }
  set slews {}
  foreach pin $pins {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
      }
    }
    lappend slews [list $worst [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  set fh [open $file w]
  puts $fh [format "clock pins %d, slew at SS over %.0f ps: %d" [llength $slews] $limit $over]
  puts $fh ""
  puts $fh [format "%-64s %8s  %s" pin "slew ps" net]
  foreach entry [lrange $slews 0 [expr {$count - 1}]] {
    lassign $entry slew name net_name
    puts $fh [format "%-64s %8.1f  %s" $name $slew $net_name]
  }
  close $fh
  puts "flow: [llength $slews] clock pins, $over over $limit ps at SS, worst [format %.1f [lindex $slews 0 0]] ps at [lindex $slews 0 1]"
}
