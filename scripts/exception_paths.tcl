# Paths of the crossing words and of scan_en

source flow/scripts/load_corners.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(EXCEPTION_SPEF)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set level $::env(DESIGN_TOP)
set mode $::env(EXCEPTION_MODE)
set report_path $::env(EXCEPTION_OUT)
set failures 0
puts "exception: $level $mode, routed database read with its parasitics"

proc note_failure {message} {
  puts "exception: FAIL $message"
  incr ::failures
}

# Give the worst slack in ps of the paths found, or an empty string. A
# search frees the paths of the one before, so the slack is read at once.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# write the worst path of each endpoint group to the report
proc report_group {file title args} {
  puts $file "== $title"
  sta::redirect_string_begin
  report_checks {*}$args -digits 1
  puts $file [sta::redirect_string_end]
}

set report_file [open $report_path w]
puts $report_file "$level, $mode mode, routed and extracted"

# held words of the ring request, bound to one core cycle with no hold check
if {$level eq "rse_top"} {
  set flags [get_pins {u_config.access_slice_space*/D u_config.access_core_space*/D}]
  if {[llength $flags] != 2} {
    note_failure "expected the D pins of the two address-space flags, found [llength $flags]"
  }
  foreach pin $flags {
    set name [get_full_name $pin]
    set setup [worst_slack -to $pin -path_delay max -corner SS]
    set hold [worst_slack -to $pin -path_delay min -corner FF]
    if {$setup eq ""} {
      note_failure "$name has no setup path"
      continue
    }
    puts "exception: $name setup slack $setup ps at SS, hold slack [expr {$hold eq "" ? "none" : "$hold ps"}] at FF"
    if {$setup < 0} {
      note_failure "$name misses its bound by [expr {-$setup}] ps"
    }
    if {$hold ne ""} {
      note_failure "$name has a hold check, slack $hold ps"
    }
    report_group $report_file "$name, setup at SS" -to $pin -path_delay max -scenes SS -format full_clock_expanded
    report_group $report_file "$name, hold at FF" -to $pin -path_delay min -scenes FF
  }
}

# scan_en to the scan flops and clock gates
if {$mode eq "shift"} {
  set setup [worst_slack -from [get_ports scan_en] -path_delay max -corner SS]
  set hold [worst_slack -from [get_ports scan_en] -path_delay min -corner FF]
  if {$setup eq "" || $hold eq ""} {
    note_failure "scan_en lacks a setup or hold path in shift"
  } else {
    puts "exception: scan_en setup slack $setup ps at SS, hold slack $hold ps at FF"
    if {$setup < 0 || $hold < 0} {
      note_failure "scan_en misses in shift"
    }
  }
  report_group $report_file "scan_en, setup at SS" -from [get_ports scan_en] -path_delay max -scenes SS -format full_clock_expanded
  report_group $report_file "scan_en, hold at FF" -from [get_ports scan_en] -path_delay min -scenes FF -format full_clock_expanded
  report_group $report_file "scan_en, worst endpoints" -from [get_ports scan_en] -path_delay min -scenes FF -group_path_count 5 -format end
}
close $report_file

if {$failures} {
  puts "exception: FAIL, $failures failures, report in $report_path"
  exit 1
}
puts "exception: PASS, report in $report_path"
