# Top power grid

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/2_4_taps.odb

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2, straps on M5 and M6 in the strips, M7 straps
# over the whole die, and the M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(M5_STRAPS) offset pitch width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 carries no signals, so its straps are packed to the 1 um spacing of
# wide M8: the slices' current spreads on M8 from the straps over their middle.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the cut spacing rule, so their pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS check, so their pitch is given
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to M7 straps of their own. The keep-out
# above a slice is 1 um, because at 2 um the M5 straps stopped short of the
# rail at y 139.05 and left that row without vias over the slices.
define_pdn_grid -name slices -macro -cells rcc_slice -halo {2 2 2 1} -voltage_domains CORE
# The drop analysis feeds each slice pin at the middle of its shape, 94 um
# into the slice, so a strap pair stands on that line; without it the
# slices' pins read 1.8% instead of about 1%.
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 6.771
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Join the SRAM supply pins, all upright, to the M5 straps
define_pdn_grid -name upright_srams -macro -cells {fakeram7_64x256 fakeregfile_128x64} -orient {R0 R180 MX MY} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid upright_srams -layers {M4 M5}

pdngen

# Check that each supply net reaches its pins and every instance
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
