# Hand-off timing read-back

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports
set summary [open $reports/summary.txt w]
proc figure {key value} {
  puts $::summary "$key $value"
  flush $::summary
  puts "handoff: $::level $::mode $key $value"
}

# kit, macro and slice views at the slow and fast corners
define_corners SS FF
suppress_msg 1212
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
    }
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "rse_top"} {
    read_liberty -corner $corner $views/rse_slice_$corner.lib
  }
}

# The two clocks are asynchronous and their crossing is bounded by
# set_max_delay, so the missing common period is expected.
suppress_msg 1010

# netlist without physical-only cells
puts "handoff: $level $mode reading $views/$level.v"
read_verilog $views/$level.v
link_design $level
figure instances [llength [get_cells *]]

# count instances without a timing view
set unlinked 0
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
figure unlinked $unlinked

# parasitics at both corners from the one extraction
puts "handoff: $level $mode reading $views/$level.spef"
foreach corner {SS FF} {
  read_spef -corner $corner $views/$level.spef
}

# count drivers without parasitics that drive a cell
source scripts/annotation.tcl
lassign [unannotated_drivers] annotation drivers
set unannotated {}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {$pin in {"" NULL} || [leaf_loads $pin]} {
    lappend unannotated $name
  }
}
regexp {Found ([0-9]+) unannotated drivers} $annotation -> found
figure unannotated_drivers [expr {[info exists found] ? $found : "none"}]
figure unannotated_loaded [llength $unannotated]
write_annotation $reports/annotation.txt $annotation $unannotated

# Read the constraints on the built tree as the final stage reads them,
# without SIGNOFF_MODE, so that the slack compares with its reports.
set ::clock_tree_built 1
read_sdc $views/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# slack at both corners
figure setup_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt

# Read the level's own timing models and hold their pins to the ports
# of the netlist.
proc missing_from {wanted found} {
  set missing {}
  foreach item $wanted {
    if {$item ni $found} {
      lappend missing $item
    }
  }
  if {[llength $missing]} {
    puts "handoff: $::level [llength $missing] pins missing, for example [lrange $missing 0 3]"
  }
  return [llength $missing]
}

if {$mode eq "func"} {
  set ports [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]
  # Each model is read into the SS scene only to be looked at, since
  # no instance uses it.
  foreach corner {SS TT FF} {
    read_liberty -corner SS $views/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      figure liberty_$corner "no cell $level"
      continue
    }
    set pins {}
    foreach port [get_lib_pins ${level}_$corner/$level/*] {
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          lappend pins [list [get_full_name $member] [sta::liberty_port_direction $member]]
        }
        $members finish
      } else {
        lappend pins [list [get_full_name $port] [sta::liberty_port_direction $port]]
      }
    }
    # The model writer lists the supply pins as plain inputs without
    # arcs. The netlist has no supply ports, so they are counted apart.
    set supplies [lsearch -all -inline -regexp $pins {^(VDD|VSS) }]
    set pins [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS) }]]
    figure liberty_$corner "pins [llength $pins] supplies [llength $supplies] arcs [llength [$cell timing_arc_sets]]\
      missing [missing_from $ports $pins] extra [missing_from $pins $ports]"
  }
}
close $summary
