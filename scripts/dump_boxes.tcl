# Instance outlines of a placed database, for the layout picture
read_db $::env(PIC_DB)
set block [ord::get_db_block]
set out [open $::env(PIC_TXT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} { set kind macro }
  if {[string match "TAPCELL*" [[$inst getMaster] getName]]} { set kind tap }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
