# Hand-off netlists

set_thread_count $::env(FLOW_THREADS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff: [$block getName] from $::env(HANDOFF_DB)"

# netlist with every placed cell
write_verilog $::env(HANDOFF_PHYSICAL)
puts "handoff: wrote $::env(HANDOFF_PHYSICAL)"

# find the fill, decap, tap and end cells by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
set counts {}
foreach instance [$block getInsts] {
  set name [[$instance getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts "handoff: leaving out $count $name"
}

# netlist without them
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"
