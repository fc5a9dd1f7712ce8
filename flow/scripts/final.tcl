# Final database, netlist and parasitics

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set routed 5_2_detail_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed $::env(ROUTED_STAGE)
}
load_stage $::env(OUT)/$routed.odb
global_connect
check_supplies
save_stage 6_final

# Write the DEF and the netlist without physical-only cells
write_def $::env(OUT)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(OUT)/6_final.v -remove_cells $physical

# Extract parasitics for the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/6_final.spef

# Write the registers' mean clock arrival at the slow corner, which the
# level above balances its own tree against
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_mode func
set mean [mean_clock_arrival core_clk]
set out [open $::env(OUT)/6_final_clock.txt w]
puts $out [format %.1f $mean]
close $out
puts [format "Final: core_clk registers' mean arrival %.1f ps" $mean]

# Write the pin file: name, direction, layer and centre of each pin
set units [[ord::get_db_block] getDbUnitsPerMicron]
set pins [open $::env(OUT)/6_final_pins.csv w]
puts $pins "pin,direction,layer,x_um,y_um"
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      puts $pins [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $pins
