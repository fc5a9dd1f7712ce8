# Global placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/2_6_scan.odb
read_mode func
set_dont_use $::env(DONT_USE_CELLS)

# Release the scan and test inputs from their case analysis while the
# ports are buffered and the nets repaired: the resizer leaves a constant
# net alone, and scan_en reaches every flop and test_mode every SRAM
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports, then spread the cells
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven

# Stitch the scan chains in placement order
source $::env(PROJECT_DIR)/flow/scripts/stitch.tcl
stitch_chains $::env(OUT)/scan_chains.txt
buffer_bare_outputs
buffer_bare_inputs

# Repair slew, capacitance and fanout from placement parasitics
estimate_parasitics -placement
repair_design
global_connect

# Hold the scan and test inputs again, as the functional constraints do
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Stop on endpoints that no constraint reaches, or on a loose supply pin
check_constraints
check_supplies

save_stage 3_1_global_place
