# Detailed placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/3_1_global_place.odb
read_mode func
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup by sizing and buffering, then legalize
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies

save_stage 3_2_detail_place
