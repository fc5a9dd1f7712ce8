# Taps and end caps

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/2_3_pins.odb

# Insert taps every 25 um, which keeps every cell within the kit's 30 um of one
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage 2_4_taps
