# Aging derate and transition limits in force

# Derates are measured rather than read back from the constraints, as
# each sampled arc's share of the arrival over the delay calculator's
# own delay for that arc. The session must hold one corner.
namespace eval timing_rules {
  variable late_cell 1.11
  variable early_cell 0.95
  variable late_net 1.05
  variable early_net 0.95
  variable data_slew 100.0
  variable clock_slew 60.0
  variable tolerance 0.004
  variable paths 50
  variable sinks 24
  # The slew report sorts a net's pins at a cost that grows fast with
  # fanout, so larger nets are left out of the sample.
  variable net_pins 64

  proc rise_fall {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
  }

  # the edge from one pin to the next, or "" where there is none
  proc find_edge {from to} {
    set found ""
    set edges [[lindex [$from vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] eq $to} {
        set found $edge
        break
      }
    }
    $edges finish
    return $found
  }

  # the delay calculator's delay of the arc between two transitions
  proc arc_delay {edge from_rf to_rf side} {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq $from_rf && [$arc to_edge_name] eq $to_rf} {
        set delays [$edge arc_delays $arc]
        if {[llength $delays] != 2} {
          error "timing_rules: [llength $delays] delays for one arc; run the check in a session with one corner"
        }
        return [lindex $delays [expr {$side eq "max" ? 1 : 0}]]
      }
    }
    return ""
  }

  # Record the ratio of one step of a path under KIND (cell or net) and
  # GROUP (data or clock). Arrivals are single precision, about 0.001 ps
  # at 10 ns, so steps under 1 ps are left out as too short to resolve.
  proc record {kind group side edge from_rf to_rf step} {
    variable ratios
    set delay [arc_delay $edge $from_rf $to_rf $side]
    if {$delay eq "" || $delay < 1e-12} {
      return
    }
    dict lappend ratios "$side $kind $group" [expr {$step / $delay}]
  }

  proc kind {edge} {
    return [expr {[$edge role] eq "wire" ? "net" : "cell"}]
  }

  # data paths: consecutive points of each path end
  proc data_paths {side} {
    variable paths
    variable nets
    set ends [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1]
    foreach end $ends {
      set previous ""
      foreach point [get_property $end points] {
        set pin [$point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
          dict set nets data $net 1
        }
        if {$previous ne ""} {
          set edge [find_edge [$previous pin] $pin]
          if {$edge ne "" && [kind $edge] eq "cell" && [$edge role] ne "latch D to Q"} {
            record cell data $side $edge [rise_fall [$previous edge]] [rise_fall [$point edge]] \
              [expr {[$point arrival] - [$previous arrival]}]
          }
        }
        set previous $point
      }
    }
    return [llength $ends]
  }

  # the arrival of one transition at a pin
  proc arrival {pin rf side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] $rf $side]
    if {$path eq "NULL"} {
      return ""
    }
    return [$path arrival]
  }

  # Clock paths: walk back from a sink's rising clock pin, carrying the
  # transition back through each arc's sense.
  proc clock_path {sink side} {
    variable nets
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise $side]
    if {$path eq "NULL"} {
      return 0
    }
    set pins [$path pins]
    set to_rf rise
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set to [lindex $pins $index]
      set from [lindex $pins [expr {$index + 1}]]
      set net [get_nets -quiet -of_objects $to]
      if {$net ni {"" NULL}} {
        dict set nets clock $net 1
      }
      set edge [find_edge $from $to]
      if {$edge eq ""} {
        break
      }
      switch [$edge sense] {
        positive_unate {
          set from_rf $to_rf
        }
        negative_unate {
          set from_rf [expr {$to_rf eq "rise" ? "fall" : "rise"}]
        }
        default {
          break
        }
      }
      set start [arrival $from $from_rf $side]
      set finish [arrival $to $to_rf $side]
      if {$start ne "" && $finish ne "" && [kind $edge] eq "cell"} {
        record cell clock $side $edge $from_rf $to_rf [expr {$finish - $start}]
      }
      set to_rf $from_rf
    }
    return 1
  }

  # Wires of the sampled nets. A load pin has one driver, so its earliest
  # and latest arrivals are the driver's plus the derated wire delay.
  proc wires {group} {
    variable nets
    dict for {net unused} [dict get $nets $group] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![$pin is_leaf] || ![$pin is_load]} {
          continue
        }
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[kind $edge] ne "net"} {
            continue
          }
          foreach side {max min} {
            foreach rf {rise fall} {
              set start [arrival [$edge from_pin] $rf $side]
              set finish [arrival $pin $rf $side]
              if {$start ne "" && $finish ne ""} {
                record net $group $side $edge $rf $rf [expr {$finish - $start}]
              }
            }
          }
        }
        $edges finish
      }
    }
  }

  # the largest slew limit that the session applies on the pins of a net
  proc net_limit {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set largest ""
    set count 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit]} {
        incr count
        if {$largest eq "" || $limit > $largest} {
          set largest $limit
        }
      }
    }
    return [list $largest $count]
  }
}

# Check the session and write REPORT. Returns the rules that fail.
proc check_timing_rules {report} {
  upvar #0 timing_rules::ratios ratios timing_rules::nets nets
  set ratios {}
  set nets {data {} clock {}}
  set failures {}
  set lines {}

  # sample data paths
  foreach side {max min} {
    if {![timing_rules::data_paths $side]} {
      lappend failures "no [expr {$side eq "max" ? "setup" : "hold"}] paths to sample"
    }
  }

  # sample clock paths, spread over the sinks that a rising edge reaches
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] ne "NULL"} {
      lappend sinks $pin
    }
  }
  set stride [expr {max(1, [llength $sinks] / $timing_rules::sinks)}]
  set sampled 0
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    foreach side {max min} {
      incr sampled [timing_rules::clock_path [lindex $sinks $index] $side]
    }
  }
  if {!$sampled} {
    lappend failures "no clock paths to sample"
  }
  timing_rules::wires data
  timing_rules::wires clock

  # derates
  foreach {side kind group bound} [list \
      max cell data $timing_rules::late_cell max cell clock $timing_rules::late_cell \
      min cell data $timing_rules::early_cell min cell clock $timing_rules::early_cell \
      max net data $timing_rules::late_net max net clock $timing_rules::late_net \
      min net data $timing_rules::early_net min net clock $timing_rules::early_net] {
    set name "[expr {$side eq "max" ? "late" : "early"}] $kind derate, $group"
    if {![dict exists $ratios "$side $kind $group"]} {
      lappend failures "$name: no arc measured"
      lappend lines [format "%-26s %8s %8s   FAIL, no arc measured" $name - $bound]
      continue
    }
    set values [dict get $ratios "$side $kind $group"]
    if {$side eq "max"} {
      set worst [tcl::mathfunc::min {*}$values]
      set pass [expr {$worst >= $bound - $timing_rules::tolerance}]
      set relation ">="
    } else {
      set worst [tcl::mathfunc::max {*}$values]
      set pass [expr {$worst <= $bound + $timing_rules::tolerance}]
      set relation "<="
    }
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    lappend lines [format "%-26s %8.3f %s %5.3f   %s, %d arcs" $name $worst $relation $bound $verdict [llength $values]]
    if {!$pass} {
      lappend failures [format "%s is %.3f, must be %s %.3f" $name $worst $relation $bound]
    }
  }

  # transition limits
  foreach {group bound} [list data $timing_rules::data_slew clock $timing_rules::clock_slew] {
    set name "max transition, $group"
    set largest ""
    set pins 0
    set checked 0
    set unlimited 0
    dict for {net unused} [dict get $nets $group] {
      if {[llength [get_pins -quiet -of_objects $net]] > $timing_rules::net_pins} {
        continue
      }
      incr checked
      lassign [timing_rules::net_limit $net] limit count
      if {$limit eq ""} {
        incr unlimited
        continue
      }
      incr pins $count
      if {$largest eq "" || $limit > $largest} {
        set largest $limit
      }
    }
    if {$largest eq ""} {
      lappend failures "$name: no limit on any of $checked sampled nets"
      lappend lines [format "%-26s %8s %8s   FAIL, no limit on %d nets" $name - $bound $checked]
      continue
    }
    set pass [expr {$largest <= $bound && !$unlimited}]
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    lappend lines [format "%-26s %8.1f <= %5.1f   %s, %d pins of %d nets, %d nets without a limit" \
      $name $largest $bound $verdict $pins $checked $unlimited]
    if {$largest > $bound} {
      lappend failures [format "%s is %.1f ps on some pins, must be at most %.1f ps" $name $largest $bound]
    }
    if {$unlimited} {
      lappend failures "$name: $unlimited of $checked sampled nets have no limit"
    }
  }

  # write the report
  set file [open $report w]
  foreach line $lines {
    puts "rules: $line"
    puts $file $line
  }
  close $file
  return $failures
}

# Run alone, the check loads one level at one corner the way the flow
# does, on the built tree.
if {[info exists ::env(RULES_INPUT)]} {
  set ::env(STAGE_INPUT) $::env(RULES_INPUT)
  set ::env(FLOW_CORNER) $::env(RULES_CORNER)
  set ::env(SDC_FILE) $::env(RULES_SDC)
  set ::clock_tree_built 1
  source flow/scripts/load.tcl
  set_propagated_clock [all_clocks]

  # extracted parasitics where they exist, else the placement estimate
  if {[info exists ::env(RULES_SPEF)] && $::env(RULES_SPEF) ne ""} {
    read_spef $::env(RULES_SPEF)
    puts "rules: parasitics from $::env(RULES_SPEF)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "rules: parasitics estimated from placement"
  }

  puts "rules: $::env(RULES_INPUT) with $::env(RULES_SDC) at $::env(RULES_CORNER)"
  set failures [check_timing_rules $::env(RULES_REPORT)]
  foreach failure $failures {
    puts "rules: FAIL $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "rules: PASS"
}
