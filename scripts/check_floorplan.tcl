# Floorplan and scan check

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with
# CHECK_LEVEL (rcc_slice or rcc_top), CHECK_DB (placed database) and
# CHECK_SETTINGS (the level's config.mk) in the environment

set level $::env(CHECK_LEVEL)
set passed 0
set failed 0

proc verdict {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: $what: pass"
  } else {
    incr failed
    puts "check: $what: FAIL"
  }
}

# Read the flow's settings
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return "(unset)"
}

# Read the placed design
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level, [file tail $::env(CHECK_DB)], settings [file tail $::env(CHECK_SETTINGS)]"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
proc um {dbu} {
  global units
  return [expr {$dbu / $units}]
}

# Routing layers: slices M1 to M6, the top M1 to M7, M8 and M9 for power
if {$level eq "rcc_slice"} {
  set top_layer M6
  set supply_layer M6
} else {
  set top_layer M7
  set supply_layer M9
}
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "top routing layer [setting MAX_ROUTING_LAYER] (target $top_layer)"
verdict [expr {[setting SUPPLY_PIN_LAYER] eq $supply_layer}] "supply pin layer [setting SUPPLY_PIN_LAYER] (target $supply_layer)"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] "signal pins at or below $top_layer ([llength $high_pins] above)"

# Port edges
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
if {$level eq "rcc_slice"} {
  set edge_rules {
    {sack_req_credit south} {fill_credit south} {sweep_credit south}
    {sack_req_* north} {fill_* north} {sweep_* north}
    {cfg_valid north} {cfg_write north} {cfg_addr* north} {cfg_wdata* north}
    {* south}
  }
} else {
  set edge_rules {
    {sack_* north} {notice_* south} {rtx_* south} {core_clk south} {core_rst_n south}
    {axi_* west} {fabric_* west} {scan_* east} {test_mode east}
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach rule $edge_rules {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set edge [port_edge $bterm]
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not $wanted)"
  }
}
verdict [expr {![llength $misplaced]}] "port edges ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}])"

# Macro orientations
set wrong {}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre}]
  switch $master {
    fakeram_256x128 { set wanted [expr {$west ? "MY" : "R0"}] }
    fakeram_256x64 { set wanted R0 }
    fakeregfile_64x64 { set wanted R0 }
    fakeregfile_128x64 { set wanted R0 }
    fakeram7_64x256 { set wanted R0 }
    rcc_slice { set wanted R0 }
    default { set wanted "?" }
  }
  if {[$inst getOrient] ne $wanted} {
    lappend wrong "[$inst getName] [$inst getOrient], not $wanted"
  }
}
verdict [expr {![llength $wrong] && [llength $macros]}] "macro orientation ([llength $macros] macros[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}])"

# Keep-outs: no placement row, and so no cell, within the halo of a macro
set halo [expr {round([setting MACRO_HALO] * $units)}]
verdict [expr {[setting MACRO_HALO] >= 2.0}] "macro halo [setting MACRO_HALO] um (target 2 um or more)"
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {!$intruders}] "keep-outs ($intruders rows inside a macro halo)"

# Scan: every flop a scan flop, and the planned number of chains
set plain 0
set scan 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
  } elseif {[regexp {^(DFF|SDFL)} $name]} {
    incr plain
  }
}
verdict [expr {!$plain && $scan}] "scan flops ($scan SDFH, $plain without scan)"
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chain_ports
  }
}
verdict [expr {[setting SCAN_CHAINS] == 4}] "scan chains of this level [setting SCAN_CHAINS] (target 4)"
set wanted_ports [expr {$level eq "rcc_slice" ? 4 : 20}]
verdict [expr {$chain_ports == $wanted_ports}] "scan ports $chain_ports (target $wanted_ports)"

# Trace each chain of this level from scan_in to scan_out through SI and QN,
# past any buffers that repair put on the way
proc next_on_chain {net port} {
  set pending [list $net]
  for {set visited 0} {$visited < 64 && [llength $pending]} {incr visited} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$port\]"} {
        return port
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set first_port [setting SCAN_FIRST_PORT]
set traced 0
set chain_faults {}
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set port [expr {$first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set last ""
  set next ""
  while {$net ne "NULL" && $length <= $scan} {
    set next [next_on_chain $net $port]
    if {$next eq "" || $next eq "port"} {
      break
    }
    set last [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "port"} {
    lappend chain_faults "chain $chain does not reach scan_out\[$port\]"
  }
  if {[regexp {sync\.stage1} $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  puts "check: chain $chain: $length flops"
  incr traced $length
}
verdict [expr {$traced == $scan && ![llength $chain_faults]}] "stitched chains ($traced of $scan flops on chains[join [concat {{}} $chain_faults] {; }])"

# Level targets
if {$level eq "rcc_slice"} {
  # Utilization: cell area, no taps or fill, over the core less the macros
  set cell_area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  verdict [expr {abs($utilization - 46.0) <= 2.0}] [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2, target 46 +/- 2)" $utilization $cell_area $free_area]
} else {
  # Slices in one row, with channels of 12 um at most
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rcc_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set widest 0.0
  set rows {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set west [[lindex $slices [expr {$i - 1}] 1] getBBox]
    set east [[lindex $slices $i 1] getBBox]
    set widest [expr {max($widest, [um [expr {[$east xMin] - [$west xMax]}]])}]
    lappend rows [$east yMin]
  }
  verdict [expr {[llength $slices] == 4 && $widest <= 12.0}] [format "slice channels %.2f um at most (target 12)" $widest]
  verdict [expr {[llength [lsort -unique $rows]] == 1}] "slices in one row"
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {$ratio >= 5.5 && $ratio <= 6.5}] [format "outline %.1f x %.1f um, %.2f to 1 (target about 6)" [um [$die dx]] [um [$die dy]] $ratio]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
