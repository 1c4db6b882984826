# Taps and power grid

source flow/scripts/load.tcl

# place taps and end caps
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# build the power grid
source $::env(PDN_SCRIPT)

write_db $::env(STAGE_DIR)/2_floorplan.odb
