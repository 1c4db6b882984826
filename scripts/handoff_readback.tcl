# Hand-off abstract and layout netlist read-back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 2
file mkdir $reports
set summary [open $reports/summary.txt w]
proc figure {key value} {
  puts $::summary "$key $value"
  flush $::summary
  puts "handoff: $::level layout $key $value"
}

# kit and macro abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rse_top"} {
  read_lef $views/rse_slice.lef
}

# the level's own abstract
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  figure lef "no macro $level"
  close $summary
  exit 1
}
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
figure lef "class [$master getType] size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]\
  signal_pins [llength $signals] supply_pins [llength $supplies]"

# netlist with the physical-only cells, linked to the kit's abstracts
read_verilog $views/${level}_physical.v
link_design $level
set block [ord::get_db_block]
set types {}
foreach instance [$block getInsts] {
  dict incr types [[$instance getMaster] getType]
}
figure instances [llength [$block getInsts]]
dict for {type count} $types {
  figure type_$type $count
}

# hold the abstract's pins to the netlist's ports
set ports [lmap term [$block getBTerms] {$term getName}]
set missing [lmap name $ports {expr {$name in $signals ? [continue] : $name}}]
set extra [lmap name $signals {expr {$name in $ports ? [continue] : $name}}]
figure pins_missing_from_lef [llength $missing]
figure pins_missing_from_netlist [llength $extra]
if {[llength $missing] || [llength $extra]} {
  puts "handoff: $level layout differing pins, for example [lrange [concat $missing $extra] 0 5]"
}
close $summary
