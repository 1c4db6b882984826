# Global placement

source flow/scripts/load.tcl

# wire estimates
# Clock wires are estimated as the mean of M5 and M6, where the trunks run.
source $platform/setRC.tcl
set_wire_rc -clock -resistance 0.0156 -capacitance 0.174
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)

# timing-driven placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(STAGE_DIR)/3_1_global.odb
