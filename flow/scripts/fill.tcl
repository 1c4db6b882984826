# Filler

source flow/scripts/load_corners.tcl

# Fill every row. The placer needs a filler of each threshold voltage,
# since cells of one implant may only abut fillers of the same.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/5_fill.odb
