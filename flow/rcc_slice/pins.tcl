# Slice pin placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/pin_rows.tcl
load_stage $::env(OUT)/2_2_macros.odb

# Find the centre region between the line SRAM columns and their halos
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend lines [$inst getBBox]
  }
}
set centre_lx 0
set centre_ux [expr {[[$block getDieArea] xMax] / double($units)}]
set middle [expr {$centre_ux / 2}]
foreach box $lines {
  set lx [expr {[$box xMin] / double($units)}]
  set ux [expr {[$box xMax] / double($units)}]
  if {$ux < $middle} {
    set centre_lx [expr {max($centre_lx, $ux)}]
  } else {
    set centre_ux [expr {min($centre_ux, $lx)}]
  }
}
set centre_lx [expr {$centre_lx + $::env(MACRO_HALO)}]
set centre_ux [expr {$centre_ux - $::env(MACRO_HALO)}]
set centre_x [expr {($centre_lx + $centre_ux) / 2}]
set layer $::env(PIN_LAYER_NS)

# Place the north row: SACK requests, fills, sweep, configuration
place_pin_row {sack_req_valid sack_req_data* fill_valid fill_last fill_id* fill_data* sweep_valid sweep_set* cfg_valid cfg_write cfg_addr* cfg_wdata*} \
  $layer north $centre_lx $centre_ux

# Place the south row, west half: memory requests, credits, configuration responses, scan
place_pin_row {memreq_valid memreq_kind memreq_last memreq_qpn* memreq_id* memreq_data* memreq_credit sack_req_credit fill_credit sweep_credit cfg_resp_valid cfg_resp_data* scan_en test_mode scan_in* scan_out*} \
  $layer south $centre_lx [expr {$centre_x - 0.5}]

# Place the clock and reset at the centre of the south edge
place_pin_row {core_clk core_rst} $layer south [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]

# Place the south row, east half: notice requests and holes
place_pin_row {notice_req_valid notice_req_data* notice_req_credit hole_valid hole_data* hole_credit} \
  $layer south [expr {$centre_x + 0.5}] $centre_ux

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "Port [$bterm getName] has no pin"
  }
}

save_stage 2_3_pins
