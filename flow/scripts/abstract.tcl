# Slice abstract: outline and pins, or the timing view of one corner

set view $::env(VIEW)
source $::env(PLATFORM_TCL)

# Read only this corner's views, so that no other corner leaks into the model
set corner_libs(slow) $::env(WC_NLDM_LIB_FILES)
set corner_libs(typical) $::env(TC_NLDM_LIB_FILES)
set corner_libs(fast) $::env(BC_NLDM_LIB_FILES)
if {$view ne "lef"} {
  set block_views {}
  if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views [lmap block $::env(BLOCK_VIEWS) {string cat $block _$view.lib}]
  }
  foreach lib [concat $corner_libs($view) $::env(ADDITIONAL_LIBS) $block_views] {
    read_liberty $lib
  }
}
read_db $::env(OUT)/$::env(ABSTRACT_DB).odb

# Write the outline, pins and obstructions
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN_NAME).lef
  exit
}

# Write the timing view from the functional constraints alone: no derates,
# which the level above applies, and no port drivers, which
# write_timing_model would count into every arc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(OUT)/$::env(ABSTRACT_DB).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(PROJECT_DIR)/flow/$::env(LEVEL)/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(PROJECT_DIR)/flow/$::env(LEVEL)/func.sdc
  estimate_parasitics -placement
}
set model $::env(OUT)/$::env(DESIGN_NAME)_$view.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) $model

# Give every input the cells' 320 ps transition limit
# The model's arcs are constants taken at an ideal edge, and it sets no
# limit of its own, so the level above neither saw nor repaired a 1.83 ns
# edge into a slice input, which flat timing showed 269 ps slower.
set file [open $model]
set text [read $file]
close $file
set limited [regsub -all {(\n\s*)direction : input;} $text "&\\1max_transition : 320;"]
set count [regexp -all {max_transition : 320;} $limited]
set file [open $model w]
puts -nonewline $file $limited
close $file
puts "Abstract: $::env(DESIGN_NAME)_$view.lib written, $count inputs limited to 320 ps"
