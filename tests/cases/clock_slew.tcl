# Clock slew limit forms in sta

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [glob $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_verilog tests/cases/clock_slew.v
link_design clock_slew
read_sdc tests/cases/clock_slew.sdc
puts "clock slew case: OpenSTA [sta::version]"

set clock_pins {clock_buffer/Y first/CLK second/CLK}
set data_pins {first/QN second/D}
set failures 0

# the limit and slew that report_check_types gives each pin
proc slew_table {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100 -no_line_splits
  set text [sta::redirect_string_end]
  puts $text
  set table {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew]} {
      dict set table $pin [list $limit $slew]
    }
  }
  return $table
}

proc expect {pins table limit what} {
  foreach pin $pins {
    if {![dict exists $table $pin]} {
      puts "clock slew case: FAIL $pin is missing from the report"
      incr ::failures
      continue
    }
    lassign [dict get $table $pin] found slew
    if {$found == $limit} {
      puts "clock slew case: $pin limit $found ps, slew $slew ps, as expected ($what)"
    } else {
      puts "clock slew case: FAIL $pin limit $found ps, expected $limit ps ($what)"
      incr ::failures
    }
  }
}

# Check the constraints as written. The 60 ps clock limit should bind
# the clock pins, but this OpenSTA gives them the 100 ps design limit.
puts "clock slew case: set_max_transition -clock_path 60 on clk, 100 on the design"
set table [slew_table]
expect $clock_pins $table 100.00 "the -clock_path limit is not applied"
expect $data_pins $table 100.00 "the design limit"
set clock_slew [lindex [dict get $table first/CLK] 1]
if {$clock_slew <= 60 || $clock_slew >= 100} {
  puts "clock slew case: FAIL the clock slew is $clock_slew ps, the case needs it between 60 and 100 ps"
  incr failures
}

# Try the limit on the clock pins themselves. The timer takes no pins.
puts "clock slew case: set_max_transition 60 on the clock pins"
if {[catch {set_max_transition 60 [get_pins $clock_pins]} message]} {
  puts "clock slew case: refused as expected: $message"
} else {
  puts "clock slew case: FAIL set_max_transition took pins"
  incr failures
}

# Add the data path form on the clock. It reaches the clock pins, but
# binds every data pin of the clock's domain to 60 ps as well.
puts "clock slew case: set_max_transition -data_path 60 on clk"
set_max_transition -data_path 60 [get_clocks clk]
set table [slew_table]
expect $clock_pins $table 60.00 "the -data_path limit reaches the clock pins"
expect $data_pins $table 60.00 "and the data pins"

if {$failures} {
  puts "clock slew case: FAIL, $failures expectations not met"
  exit 1
}
puts "clock slew case: PASS, no form limits the clock pins alone"
