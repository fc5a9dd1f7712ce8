# Scan flop swap

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/2_5_pdn.odb

# Replace each DFFHQN with the SDFH of the same drive and flavour. The
# chains are stitched after placement; until then SI takes the flop's own
# QN, so that every scan input is timed and no endpoint is left open.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set other_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "No scan twin for $name"
    }
    # The masters differ in pin count, so odb cannot swap them in place
    set flop_name [$inst getName]
    set region [$inst getRegion]
    $inst rename ${flop_name}_plain
    set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
    # A new instance belongs to no region: keep the flop's placement region
    if {$region ne "NULL"} {
      $region addInst $scan_flop
      foreach group [$region getGroups] {
        $group addInst $scan_flop
      }
      incr kept
    }
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${flop_name}_scan]
      [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    lappend other_flops "[$inst getName] ($name)"
  }
}
global_connect
puts "Scan: $swapped flops swapped to SDFH, $kept of them kept in their placement region, $::env(SCAN_CHAINS) chains planned"
if {[llength $other_flops]} {
  error "Scan: storage cells without a scan twin: [join [lrange $other_flops 0 9] {, }]"
}

save_stage 2_6_scan
