# Parasitics of the detailed route's wires, for the timing ECO
#
# Written in a session of its own: OpenRCX's extraction changes how the
# detailed router then reads the routed wires in the same session. On the
# slice, a detailed route run right after extract_parasitics stood at
# 755,632 markers at 30% of its first pass, and one without it at 374.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/5_2_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/5_3_eco_in.spef
