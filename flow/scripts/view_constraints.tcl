# Derated constraints of a timing view

# Measure every setup and hold constraint of a view again with the
# derates in force. write_timing_model times the inputs without derates,
# which made hold into the slice look better than in flat timing. Clock
# to output arcs keep no derate, because the top derates them as cell arcs.
proc derate_view_constraints {view} {
  # find the worst margin per input, edge and side
  set margins {}
  set measured 0
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach side {min max} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 100 -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} {
            continue
          }
          set path [$end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          set clock [$end target_clk_delay]
          set margin [expr {($side eq "min" ? $clock - $data : $data - $clock) + [$end margin]}]
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          dict set margins "[get_name $port] $side $rf" [sta::time_sta_ui $worst]
          incr measured
        }
      }
    }
  }

  # replace the constraint values, pin by pin
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set side ""
  set rf ""
  set patched {}
  set kept {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    }
    if {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
      set side [expr {$check eq "hold" ? "min" : "max"}]
    }
    regexp {^\s*(rise|fall)_constraint} $line -> rf
    if {$side ne "" && [regexp {^(\s*values\(")[-0-9.eE+]+("\);.*)$} $line -> head tail]} {
      if {[dict exists $margins "$pin $side $rf"]} {
        set line [format "%s%.5f%s" $head [dict get $margins "$pin $side $rf"] $tail]
        dict unset margins "$pin $side $rf"
      } else {
        lappend kept "$pin $side $rf"
      }
    }
    lappend patched $line
  }
  if {[dict size $margins]} {
    error "views: [dict size $margins] derated constraints have no arc in the view, for example [lindex [dict keys $margins] 0]"
  }
  set handle [open $view w]
  puts -nonewline $handle [join $patched \n]
  close $handle
  puts "views: $measured setup and hold constraints of the view derated"

  # Arcs whose every path is a timing exception keep the model's value.
  if {[llength $kept]} {
    puts "views: [llength $kept] constraints have only excepted paths and stay as written: [join $kept {, }]"
  }
}
