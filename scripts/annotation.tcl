# Unannotated drivers

# List the drivers that report_parasitic_annotation finds without
# parasitics. Returns the report's text and the driver names.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return [list $text $names]
}

# count the leaf loads beside a driver pin
proc leaf_loads {pin} {
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

# write the report with the loaded drivers below it
proc write_annotation {path text loaded} {
  set report [open $path w]
  puts $report $text
  puts $report "Unannotated drivers with loads: [llength $loaded]"
  foreach name $loaded {
    puts $report "  $name"
  }
  close $report
}
