# Outline and rows

source flow/scripts/load.tcl

set margin $::env(CORE_MARGIN)

# size the die, the top's from its slice row and strip
if {[info exists ::env(DIE_SIZE)]} {
  set die [list 0 0 {*}$::env(DIE_SIZE)]
} else {
  set slice [[ord::get_db] findMaster rse_slice]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set slice_width [expr {[$slice getWidth] / double($dbu)}]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]
  set width [expr {2 * ($margin + $::env(SIDE_MARGIN)) + 4 * $slice_width + 3 * $::env(CHANNEL)}]
  set height [expr {2 * $margin + $::env(SLICE_MARGIN) + $slice_height + $::env(STRIP_DEPTH)}]
  set die [list 0 0 $width $height]
}
puts "flow: die $die"

# set the core inside the die
set core [list $margin $margin [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# make the routing tracks
source $platform/openRoad/make_tracks.tcl

write_db $::env(STAGE_DIR)/2_1_outline.odb
