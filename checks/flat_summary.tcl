# Flat timing summary

set folder $::env(FLAT_DIR)
set table [open $::env(FLAT_CSV) w]
puts $table "mode,corner,setup_wns_ps,setup_tns_ps,setup_failing_endpoints,hold_wns_ps,hold_tns_ps,hold_failing_endpoints,unannotated_nets,slew_failing_pins,status"
set lines {}
set failed 0
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    set path [file join $folder rows_${mode}_$corner.csv]
    if {[file readable $path]} {
      set file [open $path]
      set fields [split [string trim [read $file]] ,]
      close $file
    } else {
      set fields [list $mode $corner missing missing missing missing missing missing missing missing]
    }
    lassign $fields - - setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing unannotated slew_failing
    if {[llength $fields] != 10} {
      set setup_wns missing
      set slew_failing missing
    }
    # Every net must carry extracted parasitics, or its delay is a guess
    set ok [expr {$setup_wns ne "missing" && $hold_wns ne "missing" && $slew_failing ne "missing"
      && $setup_wns >= 0 && $hold_wns >= 0 && $unannotated == 0 && $slew_failing == 0}]
    set status [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
      incr failed
    }
    puts $table [join [concat $fields $status] ,]
    lappend lines [format "%-6s %-5s %10s %12s %10s %12s %12s %10s %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $slew_failing $status]
  }
}
close $table

set report [open $::env(FLAT_SUMMARY) w]
set heading [format "%-6s %-5s %10s %12s %10s %12s %12s %10s %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated "over slew" status]
foreach line [concat [list "Flat timing of rcc_top with four rcc_slice copies (ps)" "" $heading] $lines] {
  puts $line
  puts $report $line
}
close $report
if {$failed} {
  puts "flat timing: FAIL, $failed of [llength $lines] sessions"
  exit 1
}
puts "flat timing: PASS"
