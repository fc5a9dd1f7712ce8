# Top pin placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/pin_rows.tcl
load_stage $::env(OUT)/2_2_macros.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set die_centre [expr {[[$block getDieArea] xMax] / 2.0 / $units}]
set slice_width [expr {[[[ord::get_db] findMaster rcc_slice] getWidth] / double($units)}]
set slice_x $::env(SLICE_X)

# Centre the SACK port on the north edge over the slice 1-2 channel
set sack_centre [expr {([lindex $slice_x 1] + $slice_width + [lindex $slice_x 2]) / 2}]
place_pin_row {sack_valid sack_ready sack_data*} $::env(PIN_LAYER_NS) north \
  [expr {$sack_centre - 15}] [expr {$sack_centre + 15}]

# Place notices left of the south centre, clock and reset at it, retransmit requests right of it
place_pin_row {notice_valid notice_data* notice_credit} $::env(PIN_LAYER_NS) south \
  [expr {$die_centre - 21}] [expr {$die_centre - 1}]
place_pin_row {core_clk core_rst_n} $::env(PIN_LAYER_NS) south \
  [expr {$die_centre - 1}] [expr {$die_centre + 1}]
place_pin_row {rtx_valid rtx_ready rtx_data*} $::env(PIN_LAYER_NS) south \
  [expr {$die_centre + 1}] [expr {$die_centre + 29}]

# Place the AXI4 write channels low on the west edge, the fabric clock and reset above them, the read channels at the top
place_pin_row {axi_aw* axi_w* axi_b* fabric_clk fabric_rst_n axi_ar* axi_r*} $::env(PIN_LAYER_WE) west \
  [expr {$core_ly + 1}] [expr {$core_uy - 1}]

# Centre scan and test on the east edge
set east_centre [expr {($core_ly + $core_uy) / 2}]
place_pin_row {scan_en test_mode scan_in* scan_out*} $::env(PIN_LAYER_WE) east \
  [expr {$east_centre - 10}] [expr {$east_centre + 10}]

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

# Give each load of a tie cell a tie of its own
# Synthesis leaves one TIELO for every constant AXI4 output, and its net
# then ran the length of the west edge to 34 port buffers at 4.34 ns of
# slew, which the resizer leaves alone on a constant net.
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set loads [concat $loads [$net getBTerms]]
  foreach load [lrange $loads 1 end] {
    incr tie_count
    set tie [odb::dbInst_create $block $master "[$inst getName]_split_$tie_count"]
    set tie_net [odb::dbNet_create $block "[$net getName]_split_$tie_count"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $load disconnect
    $load connect $tie_net
  }
}
puts "Ties: $tie_count added, one for each further load"

save_stage 2_3_pins
