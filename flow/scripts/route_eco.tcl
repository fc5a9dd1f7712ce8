# Timing ECO on the routed database
#
# A round on the detailed route's database: parasitics extracted from its
# wires for each corner, setup repair in the functional mode (scan_en and
# test_mode at 0) and hold repair with them released, the new and resized
# cells legalised with every other cell locked, the wires of each net whose
# pins changed or moved destroyed, an incremental global route of those
# nets and a detailed route that keeps every other wire. A scan input or
# an output port still wired straight to logic gets its buffer here. Nets named in the
# detailed route's marker file may be rerouted too (ECO_REROUTE_MARKERS).
#
# Not yet in use: on the slice the detailed router's first pass jumped from
# 0 to 752,467 markers at 30% when the extraction ran in this session
# (runs/slice_route_2.rst); it now runs in a session of its own.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/5_2_detail_route.odb 1
set block [ord::get_db_block]

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $layers
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $layers -clock $clock_layers
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, extracted in a session of their own
# (route_eco_extract.tcl), read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/5_3_eco_in.spef
}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "ECO $label:"
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "before, functional"
unset_case_analysis [get_ports {scan_en test_mode}]

# What each instance and net was before the repair
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_net [$net getName] [net_pins $net]
}

# Margins in ps, 10 unless the level sets them
set setup_margin 10
set hold_margin 10
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Buffer any port still wired straight to logic. Repair: setup with the
# test inputs held, hold with them released
remove_fillers
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/stitch.tcl
buffer_bare_outputs
buffer_bare_inputs
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "repaired, on the old wires, functional"
unset_case_analysis [get_ports {scan_en test_mode}]

# Legalise only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} {
    continue
  }
  if {[lindex [dict get $before_inst $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of each net whose pins changed, or one of whose cells
# moved or changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before_inst [$inst getName]]
      if {[lindex $was 0] ne [[$inst getMaster] getName] || [lindex $was 1] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}

# Nets with markers of the detailed route, when asked for
set marked {}
if {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS)} {
  set rpt [open $::env(OUT)/reports/route_drc.rpt]
  foreach line [split [read $rpt] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked $name $net
          }
        }
      }
    }
  }
  close $rpt
}
# Every signal wire, when asked for (ECO_DESTROY_ALL): the detailed route
# then draws every net again along the guides, in place of an ECO pass
# over old wires
set rerouted [concat $touched [dict values $marked]]
if {[info exists ::env(ECO_DESTROY_ALL)] && $::env(ECO_DESTROY_ALL)} {
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend rerouted $net
    }
  }
  puts "ECO: every signal wire destroyed ([llength $rerouted] nets)"
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets changed, [dict size $marked] nets with markers rerouted"
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_eco.rpt

# Route the destroyed nets; every other wire stays. Fill goes back in
# after the route, as in the flow: placed before it, the first pass on the
# slice ended at 1,298 markers, 1,009 of them M1 and M2 spacing
set end_iter 64
if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
  set end_iter $::env(DETAIL_ROUTE_END_ITER)
}
detailed_route -output_drc $::env(OUT)/reports/route_eco_drc.rpt -droute_end_iter $end_iter -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
check_supplies
save_stage 5_3_eco

# Slack on the new wires, once the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/5_3_eco_out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/5_3_eco_out.spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "after, functional"
