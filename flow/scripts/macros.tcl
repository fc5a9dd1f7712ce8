# Macro placement and legality

# List the macros of one master in instance name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Stop the flow when a macro lies outside the core, off the manufacturing
# grid, unfixed, or over another macro or its keep-out
# Macros may stand closer than the halo to each other only down to gap um
# (a channel SRAM between two slices)
proc check_macros {halo {gap ""}} {
  if {$gap eq ""} {
    set gap $halo
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set halo_dbu [expr {round($gap * $units)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "Macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $halo_dbu && [$near xMin] < [$box xMax] + $halo_dbu &&
          [$box yMin] < [$near yMax] + $halo_dbu && [$near yMin] < [$box yMax] + $halo_dbu} {
        puts "Macro $name comes within $gap um of [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_macros: $faults illegal macro placements"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Place a macro with its lower left corner at (x, y) um, then shift it
# less than one track so that its signal pins sit on the routing tracks
# that reach them: M4 rows for pins on a side edge, M5 columns for pins
# on a top or bottom edge
proc place_on_tracks {name x y orient} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]

  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set box [$inst getBBox]
  set side [expr {[$pin_box xMin] <= [$box xMin] || [$pin_box xMax] >= [$box xMax]}]
  if {$side} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks [$grid getGridX]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set shift [expr {($origin - $centre) % $pitch}]
  if {$shift > $pitch / 2} {
    set shift [expr {$shift - $pitch}]
  }
  set location [$inst getLocation]
  if {$side} {
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
  } else {
    $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
    clear_of_straps $inst $pitch
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s: %s at (%.3f, %.3f) to (%.3f, %.3f) um" $name $orient \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Move a macro whose pins face north or south by whole M5 tracks until
# neither end pin of its row lies in or beside a pair of M5 supply straps.
# An end pin there found no access point in the router; pins further in
# reach their tracks past the straps.
proc clear_of_straps {inst pitch} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $::env(M5_STRAPS) offset strap_pitch width spacing
  set first [expr {[[$block getCoreArea] xMin] + round($offset * $units)}]
  set period [expr {round($strap_pitch * $units)}]
  set span [expr {round((2 * $width + $spacing) * $units)}]
  set keep [expr {round(0.08 * $units)}]
  set home [$inst getLocation]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    $inst setLocation [expr {[lindex $home 0] + $step * $pitch}] [lindex $home 1]
    set centres {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set centres [lsort -integer $centres]
    set blocked 0
    foreach centre [list [lindex $centres 0] [lindex $centres end]] {
      set phase [expr {($centre - $first) % $period}]
      if {$phase < $span + $keep || $phase > $period - $keep} {
        incr blocked
      }
    }
    if {!$blocked} {
      if {$step} {
        puts "Macro [$inst getName]: moved $step M5 tracks to keep its pins clear of the M5 straps"
      }
      return
    }
  }
  error "Macro [$inst getName]: no position within 8 M5 tracks keeps its pins clear of the M5 straps"
}

# Remove the rows that cross a box (um), keeping their pieces on either
# side, so that no cell, tap or end cap is placed there
proc remove_rows {lx ly ux uy} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cut_lx [expr {round($lx * $units)}]
  set cut_ly [expr {round($ly * $units)}]
  set cut_ux [expr {round($ux * $units)}]
  set cut_uy [expr {round($uy * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cut_lx || [$box xMin] >= $cut_ux} continue
    if {[$box yMax] <= $cut_ly || [$box yMin] >= $cut_uy} continue
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set row_y [lindex [$row getOrigin] 1]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($cut_lx - $row_lx) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_lx $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_lx + (($cut_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_ux - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
  puts [format "Keep-out: no rows in %.2f %.2f %.2f %.2f um" $lx $ly $ux $uy]
}
