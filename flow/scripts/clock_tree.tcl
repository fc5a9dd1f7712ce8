# Clock tree

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/3_2_detail_place.odb 1
read_mode func
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree. The tree builder would put them on
# a macro tree of their own, clocked well before the registers around them;
# they are hung on the nearest register leaf once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# Take the hardened blocks' clock pins off the tree too. They get a trunk
# of their own from the clock port, balanced so that the registers inside
# the blocks meet the registers here.
set ::block_clocks {}
if {[info exists ::env(BLOCK_CLOCK_PIN)]} {
  lassign $::env(BLOCK_CLOCK_PIN) block_master block_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set iterm [$inst findITerm $block_pin]
    set block_port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    lappend ::block_clocks $iterm
    $iterm disconnect
  }
  puts "Clock tree: [llength $::block_clocks] block clock pins held off the tree"
}

# Build the tree on M5 wire parasitics, which are far below the platform's
# default clock estimate
set_wire_rc -clock -layer M5
# The builder treats clock gates as macros, on a tree of their own; by
# default it groups them four at a time over up to 376 um, and their long
# wires then track the corners worse than the buffers of the registers'
# tree (the gated registers came about 135 ps late at the fast corner
# while on time at the slow one): CTS_MACRO_CLUSTER_SIZE and _DIAMETER
# keep that tree local
set macro_clustering {}
if {[info exists ::env(CTS_MACRO_CLUSTER_SIZE)]} {
  set macro_clustering [list -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$macro_clustering -repair_clock_nets

# Hang each SRAM clock pin on a tree buffer near it whose output arrives
# closest to the registers' mean arrival, so that the SRAM is clocked with
# the registers around it and not at the end of a deep leaf
proc tree_drivers {net} {
  set drivers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend drivers $output
        lappend pending [$output getNet]
      }
    }
  }
  return $drivers
}

proc rise_arrival {iterm} {
  return [pin_rise_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc pin_rise_arrival {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# Give each SRAM clock pin its own short buffer chain from the tree net
# near it whose arrival, with the chain, comes closest to the registers'
# mean arrival plus the SRAM's offset
proc sram_offset {name} {
  foreach {pattern offset} $::env(SRAM_CLOCK_OFFSETS) {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  return 0.0
}

# Clock gates. The tree builder puts the gates on a tree of their own,
# apart from the registers' tree, and balances the two only roughly. Each
# gate whose registers come more than CLOCK_GATE_TOLERANCE ps before the
# plain registers' mean gets a chain of delay buffers ahead of its clock
# pin, one for each CLOCK_DELAY_BUFFER_PS ps; gates whose registers come
# late are reported.
proc clock_walk {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

proc clock_gate_lateness {gates plain_mean} {
  set late {}
  foreach gate $gates {
    lassign [clock_walk [[$gate findITerm GCLK] getNet]] leaves
    lappend late [expr {[mean_arrival $leaves] - $plain_mean}]
  }
  return $late
}

proc report_lateness {when late} {
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  puts [format "Clock tree: gated registers %s: late by %.1f ps on average, %.1f to %.1f" $when \
    [expr {$sum / max(1, [llength $late])}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

proc balance_clock_gates {port_name} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  estimate_parasitics -placement
  lassign [clock_walk $root] plain gates
  set plain_mean [mean_arrival $plain]
  puts [format "Clock tree: %d plain registers at %.1f ps on average, %d clock gates" [llength $plain] $plain_mean [llength $gates]]
  set late [clock_gate_lateness $gates $plain_mean]
  report_lateness before $late
  set delayed 0
  foreach gate $gates lateness $late {
    if {$lateness > -$::env(CLOCK_GATE_TOLERANCE)} continue
    set count [expr {int(round(-$lateness / $::env(CLOCK_DELAY_BUFFER_PS)))}]
    if {$count < 1} continue
    set clock_pin [$gate findITerm CLK]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$gate getName]]_delay
    delay_loads [$clock_pin getNet] [list $clock_pin] $count $name
    incr delayed
  }
  estimate_parasitics -placement
  lassign [clock_walk $root] plain
  set plain_mean [mean_arrival $plain]
  puts "Clock tree: $delayed clock gates delayed"
  report_lateness after [clock_gate_lateness $gates $plain_mean]
}

# Leaf trim. The tree builder's leaf nets reach their registers up to
# 100 ps apart on the top, and every such gap between neighbours becomes
# hold buffers. Each register leaf net whose mean arrival lies more than
# CLOCK_BALANCE_TOLERANCE ps before the CLOCK_LEAF_PERCENTILE percentile of
# all leaf nets gets a chain of delay buffers ahead of its registers, one
# for each CLOCK_DELAY_BUFFER_PS ps of the gap, at the registers' centre.
proc delay_loads {net loads count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc trim_leaves {port_name} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [clock_walk [[$block findBTerm $port_name] getNet]] plain
  set groups [dict create]
  foreach iterm $plain {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set means {}
  dict for {net_name loads} $groups {
    set mean [mean_arrival $loads]
    dict set leaf_mean $net_name $mean
    lappend means $mean
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {int(([llength $means] - 1) * $::env(CLOCK_LEAF_PERCENTILE) / 100.0)}]]
  puts [format "Clock tree: %d leaf nets from %.1f to %.1f ps, trimmed towards %.1f" [llength $means] \
    [lindex $means 0] [lindex $means end] $target]
  set buffers 0
  set index 0
  dict for {net_name loads} $groups {
    set gap [expr {$target - [dict get $leaf_mean $net_name]}]
    if {$gap < $::env(CLOCK_BALANCE_TOLERANCE)} continue
    set count [expr {int(round($gap / $::env(CLOCK_DELAY_BUFFER_PS)))}]
    if {$count < 1} continue
    delay_loads [$block findNet $net_name] $loads $count ${port_name}_leaf_trim_$index
    incr index
    incr buffers $count
  }
  puts "Clock tree: $buffers delay buffers on $index leaf nets"
  estimate_parasitics -placement
  lassign [clock_walk [[$block findBTerm $port_name] getNet]] plain
  set means {}
  foreach iterm $plain {
    dict lappend after [[$iterm getNet] getName] $iterm
  }
  dict for {net_name loads} $after {
    lappend means [mean_arrival $loads]
  }
  set means [lsort -real $means]
  puts [format "Clock tree: leaf nets after the trim from %.1f to %.1f ps" [lindex $means 0] [lindex $means end]]
  return $target
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_LEAF_PERCENTILE)]} {
  trim_leaves core_clk
}
if {[info exists ::env(CLOCK_GATE_TOLERANCE)]} {
  balance_clock_gates core_clk
}
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_CLOCK_REACH) * $units}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set chains {}
foreach item $sram_clocks {
  lassign $item iterm net_name
  set sram [[$iterm getInst] getName]
  set target [expr {$mean + [sram_offset $sram]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "Clock tree: net $net_name is gone after the tree was built"
  }
  set best ""
  set best_score 1e18
  set drivers [tree_drivers $root]

  # Widen the reach to the nearest tree buffer when none lies within it
  set nearest 1e18
  foreach driver $drivers {
    lassign [[$driver getInst] getLocation] x y
    set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set limit [expr {max($reach, $nearest)}]
  if {$nearest > $reach} {
    puts [format "Clock tree: %s/%s has no tree buffer within %.0f um, the nearest is %.1f um away" \
      $sram [[$iterm getMTerm] getName] $::env(SRAM_CLOCK_REACH) [expr {$nearest / double($units)}]]
  }
  foreach driver $drivers {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    if {$distance * $units > $limit} continue
    set arrival [rise_arrival $driver]
    for {set length 1} {$length <= 3} {incr length} {
      set predicted [expr {$arrival + $::env(SRAM_CLOCK_PIN_PS) + $length * $::env(SRAM_CLOCK_BUFFER_PS) + $distance * $::env(CLOCK_WIRE_PS_PER_UM)}]
      set score [expr {abs($predicted - $target)}]
      if {$score < $best_score} {
        set best [list $driver $length $predicted]
        set best_score $score
      }
    }
  }
  if {$best eq ""} {
    error "Clock tree: no tree buffer within reach of $sram/[[$iterm getMTerm] getName]"
  }
  lassign $best driver length predicted
  set net [$driver getNet]
  for {set stage 0} {$stage < $length} {incr stage} {
    set name [string map {/ _ . _ [ _ ] _ \\ {}} $sram]_[[$iterm getMTerm] getName]_clkbuf_$stage
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
  lappend chains [list $iterm $target]
  puts [format "Clock tree: %s/%s from %s through %d buffers, predicted %.1f ps against %.1f" $sram \
    [[$iterm getMTerm] getName] [[$driver getNet] getName] $length $predicted $target]
}

# Delay some loads of a clock port's net behind a chain of buffers until
# the given measure stops being positive. The loads are the listed
# instances (mode only) or all others (mode except). After the first
# buffer, each round adds as many buffers as the measured step per buffer
# says the gap needs, up to eight, so that each timing update counts.
proc delay_port_loads {port_name mode names measure {start_net ""} {tag ""}} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set tail [expr {$start_net eq "" ? [$port getNet] : $start_net}]
  set added 0
  set step 0.0
  set previous ""
  while {$added < 60} {
    estimate_parasitics -placement
    set gap [{*}$measure]
    puts [format "Clock tree: %s loads (%s %s) late by %.1f ps after %d delay buffers" $port_name $mode $names $gap $added]
    if {$previous ne "" && $previous > $gap} {
      set step [expr {($previous - $gap) / double($count)}]
    }
    if {$gap < $::env(CLOCK_BALANCE_TOLERANCE)} {
      return
    }
    set count 1
    if {$step > 0} {
      set count [expr {max(1, min(8, int(floor(($gap - $::env(CLOCK_BALANCE_TOLERANCE) / 2.0) / $step))))}]
    }
    set previous $gap
    for {set round 0} {$round < $count} {incr round} {
      set loads {}
      foreach iterm [$tail getITerms] {
        set listed [expr {[[$iterm getInst] getName] in $names}]
        if {[$iterm isInputSignal] && ($mode eq "only" ? $listed : !$listed)} {
          lappend loads $iterm
        }
      }
      set anchor [[lindex $loads 0] getInst]
      set delay [odb::dbInst_create $block $master ${port_name}_delay${tag}_${mode}_$added]
      set net [odb::dbNet_create $block ${port_name}_delay${tag}_${mode}_net_$added]
      $net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$delay findITerm A] connect $tail
      [$delay findITerm Y] connect $net
      lassign [$anchor getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set tail $net
      if {$mode eq "except"} {
        lappend names [$delay getName]
      }
      incr added
    }
  }
  error "Clock tree: $port_name loads still early after 60 delay buffers"
}

# How much later the blocks' registers are clocked than the local ones:
# the block pins' mean arrival plus the blocks' own mean insertion delay,
# against the local registers' mean
proc block_gap {} {
  set sum 0.0
  foreach iterm $::block_clocks {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  set inside [expr {$sum / [llength $::block_clocks] + $::env(BLOCK_INSERTION_PS)}]
  return [expr {$inside - [mean_clock_arrival core_clk slow]}]
}

# Half the difference between the worst slack of the paths from one clock
# to the other and that of the paths back: positive while the first clock's
# registers can be clocked later. The fabric registers exchange data only
# with the west-end core registers, which the tree clocks up to 150 ps
# before the die's mean, so the mean is no guide here.
proc clock_pair_slack {from to} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "Clock tree: no path from $from to $to"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc clock_gap {clock reference} {
  set gap [expr {([clock_pair_slack $clock $reference] - [clock_pair_slack $reference $clock]) / 2}]
  puts [format "Clock tree: %s to %s slack %.1f ps, back %.1f ps" $clock $reference \
    [clock_pair_slack $clock $reference] [clock_pair_slack $reference $clock]]
  return $gap
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Build the block trunk from the buffers that BLOCK_TRUNK places (name,
# parent, x and y in um), and a tap buffer under each block pin, driven
# from the trunk buffer that BLOCK_TAP_PARENTS names, west to east
proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

if {[llength $::block_clocks]} {
  set trunk_nets [dict create root [[$block findBTerm $block_port] getNet]]
  set first ""
  foreach {name parent x y} $::env(BLOCK_TRUNK) {
    set buffer [place_buffer block_trunk_$name $x $y]
    [$buffer findITerm A] connect [dict get $trunk_nets $parent]
    dict set trunk_nets $name [[$buffer findITerm Y] getNet]
    if {$parent eq "root"} {
      lappend first [$buffer getName]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set pins {}
  foreach iterm $::block_clocks {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  foreach pin [lsort -integer -index 0 $pins] parent $::env(BLOCK_TAP_PARENTS) {
    lassign $pin x y iterm
    set tap [place_buffer block_tap_[[$iterm getInst] getName] [expr {$x / double($units)}] \
      [expr {$y / double($units) - $::env(BLOCK_TAP_DROP)}]]
    [$tap findITerm A] connect [dict get $trunk_nets $parent]
    $iterm connect [[$tap findITerm Y] getNet]
  }
  estimate_parasitics -placement
  foreach iterm $::block_clocks {
    puts [format "Clock tree: %s/%s arrives at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [rise_arrival $iterm]]
  }

  # Delay the local tree, or else the trunk, until the registers on both
  # sides of a block pin are clocked together
  delay_port_loads $block_port except $first block_gap
  delay_port_loads $block_port only $first [list expr {-[block_gap]}]
}

# Registers of the second clock named in CLOCK_EARLY launch its longest
# paths into the reference clock, while the rest launch short paths into
# the same registers. The early ones keep the arrival that equal slack
# gives them, on a branch of their own from the delay chain; the rest of
# the tree is then delayed until its paths into the reference clock meet
# hold by CLOCK_HOLD_TARGET ps, as long as their setup slack stays above
# CLOCK_SETUP_FLOOR ps.
proc chain_nets {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set nets [list $net]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${port_name}_delay_except_* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        lappend nets $net
        set found 1
        break
      }
    }
  }
  return $nets
}

proc split_early_registers {port_name patterns} {
  source $::env(PROJECT_DIR)/flow/scripts/stitch.tcl
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  lassign [clock_walk [[$block findBTerm $port_name] getNet]] sinks
  set early {}
  foreach iterm $sinks {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend early $iterm
        break
      }
    }
  }
  if {![llength $early]} {
    error "Clock tree: no $port_name register matches $patterns"
  }
  set target [mean_arrival $early]
  set x 0
  set y 0
  foreach iterm $early {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $early]}]
  set y [expr {$y / [llength $early]}]
  set best ""
  set best_score 1e18
  foreach net [chain_nets $port_name] {
    set driver [lindex [$net getITerms] 0]
    set arrival 0.0
    set distance 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [rise_arrival $iterm]
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
      }
    }
    for {set count 1} {$count <= 40} {incr count} {
      set predicted [expr {$arrival + $count * $::env(CLOCK_DELAY_BUFFER_PS) + $distance * $::env(CLOCK_WIRE_PS_PER_UM)}]
      set score [expr {abs($predicted - $target)}]
      if {$score < $best_score} {
        set best [list $net $count]
        set best_score $score
      }
    }
  }
  lassign $best net count
  # Build the chain, and build it again shorter or longer while its
  # registers miss the target by more than half a buffer
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    delay_loads $net $early $count ${port_name}_early_$attempt
    estimate_parasitics -placement
    set error [expr {[mean_arrival $early] - $target}]
    puts [format "Clock tree: early branch of %d buffers off by %.1f ps" $count $error]
    set change [expr {int(round($error / $::env(CLOCK_DELAY_BUFFER_PS)))}]
    if {$change == 0 || $count - $change < 1} break
    foreach iterm $early {
      $iterm disconnect
      $iterm connect $net
    }
    remove_dead_buffers
    set count [expr {$count - $change}]
  }
  puts [format "Clock tree: %d early %s registers from %s through %d buffers, %.1f ps against %.1f" [llength $early] \
    $port_name [$net getName] $count [mean_arrival $early] $target]
  set ::early_registers $early
  return ${port_name}_early_${attempt}_0
}

proc hold_gap {clock reference} {
  set block [ord::get_db_block]
  lassign [clock_walk [[$block findBTerm $clock] getNet]] sinks
  set pins {}
  foreach iterm $sinks {
    if {$iterm in $::early_registers} continue
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  # Each search frees the paths of the one before: read each slack at once
  set hold [find_timing_paths -from $pins -to [get_clocks $reference] -path_delay min -group_path_count 1]
  if {![llength $hold]} {
    error "Clock tree: no hold path from $clock to $reference"
  }
  set hold_slack [sta::time_sta_ui [[lindex $hold 0] slack]]
  set hold_path "[get_full_name [[[[lindex $hold 0] path] start_path] pin]] to [get_full_name [[lindex $hold 0] pin]]"
  set setup [find_timing_paths -from $pins -to [get_clocks $reference] -path_delay max -group_path_count 1]
  if {![llength $setup]} {
    error "Clock tree: no setup path from $clock to $reference"
  }
  set setup_slack [sta::time_sta_ui [[lindex $setup 0] slack]]
  set setup_path "[get_full_name [[[[lindex $setup 0] path] start_path] pin]] to [get_full_name [[lindex $setup 0] pin]]"
  puts [format "Clock tree: %s to %s hold slack %.1f ps (%s), setup slack %.1f ps (%s), %d registers launch" $clock $reference \
    $hold_slack $hold_path $setup_slack $setup_path [llength $pins]]
  return [expr {min($::env(CLOCK_HOLD_TARGET) - $hold_slack, $setup_slack - $::env(CLOCK_SETUP_FLOOR))}]
}

# Delay a second clock's tree until the paths each way have equal slack
if {[info exists ::env(CLOCK_BALANCE)]} {
  lassign $::env(CLOCK_BALANCE) clock reference
  delay_port_loads $clock except {} [list clock_gap $clock $reference]
  if {[info exists ::env(CLOCK_EARLY)]} {
    set early_buffer [split_early_registers $clock $::env(CLOCK_EARLY)]
    delay_port_loads $clock except [list $early_buffer] [list hold_gap $clock $reference] [lindex [chain_nets $clock] end] _hold
  }
}

# Stitch the chains again in the order of the clock leaves, and drop the
# buffers that repair had put on the old shift paths
source $::env(PROJECT_DIR)/flow/scripts/stitch.tcl
stitch_chains $::env(OUT)/scan_chains.txt leaf_order
buffer_bare_outputs
buffer_bare_inputs
remove_dead_buffers

# Legalize the tree buffers, then report the SRAM clock arrivals
detailed_placement
estimate_parasitics -placement
foreach item $chains {
  lassign $item iterm target
  puts [format "Clock tree: %s/%s arrives at %.1f ps against %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [rise_arrival $iterm] $target]
}
check_placement -verbose
global_connect
check_supplies

save_stage 4_1_cts
