# Flat timing of the top with its four slices, one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat timing: $mode at $corner"

# Read the cells, then link the top with the slice netlist in place of its
# abstract
read_libraries $::env(FLAT_LIBS) $::env(FLAT_SCRATCH)/liberty
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rcc_top
set slices [get_cells -quiet -filter "ref_name == rcc_slice" *]
puts "flat timing: [llength [get_cells -hierarchical *]] instances, [llength $slices] slices"
if {[llength $slices] != 4} {
  error "the top holds [llength $slices] slices, not 4"
}

# Read the parasitics of the top, then the slice's once for each copy
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
  if {![file readable $spef]} {
    error "parasitics $spef are missing"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Read the top's constraints with the tree built, so that the port budgets
# count from the mean clock arrival as in sign-off
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Report what the analysis rests on
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "Top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $report "Slices: $::env(FLAT_SLICE_NETLIST), $::env(FLAT_SLICE_SPEF)"
puts $report "Constraints: $::env(FLAT_SDC)\n"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report $annotation

# Count the drivers left without parasitics, or with some loads left out
# A tie cell or a port that drives nothing is not timed, so it is let pass.
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set tie [expr {[llength [get_pins -quiet $name]] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]}]
  set loads [llength [get_fanout -from $pin -flat -pin_levels 1]]
  if {!$tie && $loads > 1} {
    lappend unannotated $name
  }
}
puts $report "Timed drivers without full parasitics: [llength $unannotated]\n"
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
puts $report "check_setup:\n[expr {$findings eq "" ? "clean" : $findings}]\n"

# Measure setup and hold
proc slack {side} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    return missing
  }
  return [format %.1f $worst]
}
set setup_wns [slack max]
set hold_wns [slack min]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_tns [format %.1f [total_negative_slack -min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts "flat timing: $mode $corner setup WNS $setup_wns TNS $setup_tns ($setup_failing endpoints), hold WNS $hold_wns TNS $hold_tns ($hold_failing endpoints)"

# Count pins over their transition limit
# A cell's delay past the top of its slew table is extrapolated, so a
# path through such a pin is not a trusted figure either.
set slew_failing [sta::max_slew_violation_count]
puts "flat timing: $mode $corner $slew_failing pins over their transition limit"
sta::redirect_string_begin
report_check_types -max_slew -violators
puts $report [sta::redirect_string_end]

# Keep the worst paths of each side
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 3 -digits 1 -fields {slew cap fanout}
  puts $report [sta::redirect_string_end]
}
close $report

set row [open $::env(FLAT_ROWS) w]
puts $row [join [list $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unannotated] $slew_failing] ,]
close $row
