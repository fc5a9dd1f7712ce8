# Timing at placement, one mode at the slow corner

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/$::env(TIMING_DB).odb
set mode $::env(MODE)
read_mode $mode
estimate_parasitics -placement

set report $::env(OUT)/reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Write one line for the run table: slack, cells, cell area (no taps) and
# the share of SLVT cells
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $square}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [format "%s,%s,%.1f,%.1f,%.1f,%d,%.1f,%.1f" $::env(LEVEL) $mode [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] $cells $cell_area [expr {100.0 * $slvt / max($cells, 1)}]]
puts "Timing: level,mode,wns_ps,tns_ps,hold_ps,cells,cell_area_um2,slvt_pct"
puts "Timing: $summary"
set out [open $::env(OUT)/reports/timing_$mode.csv w]
puts $out $summary
close $out
