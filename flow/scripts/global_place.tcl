# Global placement

source flow/scripts/load.tcl

# estimate wires, clock on the trunk layers
source $platform/setRC.tcl
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)

# place, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(STAGE_DIR)/3_1_global.odb
