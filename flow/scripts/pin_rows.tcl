# Pin rows along the die edges

# Place the ports that match each pattern, in the order given, evenly
# along one edge from one coordinate to another (um), on the layer's tracks
proc place_pin_row {patterns layer edge from to} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "place_pin_row: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set units [$block getDbUnitsPerMicron]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set width [expr {double([$tech_layer getWidth]) / $units}]

  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {$step * $units < $pitch} {
    error "place_pin_row: $count pins do not fit between $from and $to um on $layer"
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($position * $units - $origin) / double($pitch))}]
    set position [expr {($origin + $track * $pitch) / double($units)}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($units)}]] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / double($units)}] $position] }
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width 0.2]
    } else {
      set size [list 0.2 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "Pins: %d on the %s edge, %s, from %.3f to %.3f um" $count $edge $layer $from $to]
}
