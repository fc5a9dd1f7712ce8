# Scan chain stitching by location

# Follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order cells in bands of the given height, west to east and back
proc serpentine {insts band} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $units))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order cells by clock leaf once the tree is built: leaves in bands of
# their centres, and cells of one leaf in bands of their own, so that most
# shift paths join registers of one leaf and need no hold buffer
proc leaf_order {insts band} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set row [expr {int($sum_y / $count / ($band * $units))}]
    set key [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
    lappend keyed [list $row $key $leaf]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set ordered [concat $ordered [serpentine [dict get $leaves [lindex $item 2]] 2.0]]
  }
  return $ordered
}

# Remove buffers, and their nets, that drive nothing once the chains moved
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "Scan: $removed buffers left without loads removed"
}

# Net that a scan input port drives, past its input buffer
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from a chain's last flop, through its output
# buffer where there is one, and drop the constant that drove it
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set sink ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set sink [$inst findITerm A]
        }
      }
    }
  }
  if {$sink ne ""} {
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
  } else {
    set old $port_net
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  remove_dead_ties $old
}

# Put a buffer in front of each output port that a register or gate drives
# directly, as a scan output does once its tie is replaced by a flop; the
# buffer stands at the pin and is legalized later
proc buffer_bare_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set port_net [odb::dbNet_create $block ${name}_port_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Ports: $added output ports given a buffer"
  return $added
}

# Put a buffer behind each scan input port that reaches the chain's first
# flop directly
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $iterm
      }
    }
    if {![llength $bare]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port_net]
    foreach iterm $bare {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Ports: $added input ports given a buffer"
  return $added
}

# Rename each net that still carries a port's name but no longer reaches
# that port, such as a constant net that a scan output was moved off, so
# that the written netlist does not join the two
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    $net rename [string map {[ _ ] _} [$bterm getName]]_former
    incr renamed
  }
  puts "Scan: $renamed nets named after a port they no longer reach renamed"
}

# Remove a tie cell, and its net, once nothing reads that net
proc remove_dead_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the scan flops into chains: each clock domain gets its own chains,
# cells run in location order, and a synchronizer's second stage follows
# its first stage, so that the first stage drives only the second
proc stitch_chains {chain_file {order serpentine}} {
  set block [ord::get_db_block]
  set domains [dict create]
  set second_of [dict create]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "Scan: no clock port found behind [$inst getName]"
    }
    dict lappend domains $source $inst
    dict set by_name [$inst getName] $inst
  }
  foreach name [dict keys $by_name] {
    if {[regexp {^(.*u_[a-z_]*sync)\.stage1} $name -> prefix]} {
      set second [dict keys $by_name "$prefix.sync_out*"]
      if {[llength $second] != 1} {
        error "Scan: synchronizer $prefix has no single second stage"
      }
      dict set second_of $name [dict get $by_name [lindex $second 0]]
    }
  }
  set seconds {}
  foreach first [dict keys $second_of] {
    lappend seconds [[dict get $second_of $first] getName]
  }

  # Assign chains: the fabric domain takes the last chain alone, the core
  # domain the others
  set chains $::env(SCAN_CHAINS)
  set first_port $::env(SCAN_FIRST_PORT)
  set plan {}
  if {[dict exists $domains fabric_clk]} {
    lappend plan core_clk [expr {$chains - 1}] fabric_clk 1
  } else {
    lappend plan core_clk $chains
  }
  if {[llength [dict keys $domains]] != [llength $plan] / 2} {
    error "Scan: clock domains [dict keys $domains] do not match the chain plan"
  }

  set out [open $chain_file w]
  set chain 0
  foreach {domain count} $plan {
    set flops {}
    foreach inst [$order [dict get $domains $domain] 10.0] {
      if {[$inst getName] in $seconds} continue
      lappend flops $inst
      if {[dict exists $second_of [$inst getName]]} {
        lappend flops [dict get $second_of [$inst getName]]
      }
    }
    set total [llength $flops]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
      set end [expr {($part + 1) * $total / $count}]
      # Keep a synchronizer's two stages in one chain
      if {$end < $total && [dict exists $second_of [[lindex $flops [expr {$end - 1}]] getName]]} {
        incr end
      }
      set port [expr {$first_port + $chain}]
      set net [scan_in_net $block "scan_in\[$port\]"]
      set position 0
      foreach inst [lrange $flops $start [expr {$end - 1}]] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $net
        puts $out "$chain $position [$inst getName]"
        set net [[$inst findITerm QN] getNet]
        incr position
      }
      drive_scan_out $block "scan_out\[$port\]" $net
      rename_port_named_nets
      puts "Scan: chain $chain on scan_in\[$port\], $domain, $position flops"
      set start $end
      incr chain
    }
  }
  close $out
}
