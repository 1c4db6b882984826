# Outline and rows

source flow/scripts/load.tcl

# core inside the die
set die [list 0 0 {*}$::env(DIE_SIZE)]
set margin $::env(CORE_MARGIN)
set core [list $margin $margin [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# routing tracks
source $platform/openRoad/make_tracks.tcl

write_db $::env(STAGE_DIR)/2_1_outline.odb
