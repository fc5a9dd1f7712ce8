# Top macro placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/macros.tcl
load_stage $::env(OUT)/2_1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($units)}]
set halo $::env(MACRO_HALO)

# Find the macros
set slices [macros_of rcc_slice]
set queues [macros_of fakeregfile_128x64]
set victim [macros_of fakeram7_64x256]
if {[llength $slices] != 4 || [llength $queues] != 2 || [llength $victim] != 1} {
  error "Top macros: expected 4 slices, 2 retransmit SRAMs and 1 victim SRAM, found $slices / $queues / $victim"
}

# Place the slices in one row, west to east, all R0
set slice_master [[ord::get_db] findMaster rcc_slice]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set slice_y $::env(SLICE_Y)
foreach name $slices x $::env(SLICE_X) {
  place_on_tracks $name $x $slice_y R0
}
set slice_x $::env(SLICE_X)

# Stand the retransmit SRAMs in the slice 0-1 and 2-3 channels, just above
# the south strip, pins facing west. Laid along the strip on their sides
# (R270), their M4 pins ran across the M4 tracks: one had a pin without an
# access point, and the slice's miss queue, turned the same way, left 730
# violations after detailed routing. Upright, each leaves a gap of
# (channel - width) / 2 to the slices on either side, and the strip stays
# free for the east-west buses.
# Each stands against the east slice, so that the whole gap lies on its
# pin side: centred, its 210 pins escaped through two 1.8 um gaps, and the
# wires over the SRAM into the east one left 219 router markers at its
# mouth (top_route_12).
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set queue_width [expr {[$queue_master getWidth] / double($units)}]
set queue_gap $::env(QUEUE_EAST_GAP)
foreach name $queues west {0 2} {
  set east_x [lindex $slice_x [expr {$west + 1}]]
  place_on_tracks $name [expr {$east_x - $queue_gap - $queue_width}] $slice_y R0
}

# Stand the victim SRAM in the west end next to slice 0, pins facing west
# to the AXI4 master
set victim_master [[ord::get_db] findMaster fakeram7_64x256]
set victim_width [expr {[$victim_master getWidth] / double($units)}]
set victim_height [expr {[$victim_master getHeight] / double($units)}]
set victim_x [expr {[lindex $slice_x 0] - 2 * $halo - $victim_width}]
set victim_y [expr {$slice_y + ($slice_height - $victim_height) / 2}]
place_on_tracks [lindex $victim 0] $victim_x $victim_y R0

# Keep the registers of the west-end units in the west end, so that
# their gates follow them there and their wires stay short
set core_lx [expr {[$core xMin] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set west_ux [expr {[lindex $slice_x 0] - $halo}]
set region [odb::dbRegion_create $block west_end]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($west_ux * $units)}] [$core yMax]
$region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  foreach unit $::env(WEST_END_UNITS) {
    if {[string match "$unit.*" [$inst getName]]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
puts [format "Region west_end: x %.2f to %.2f um, %d registers of %s" $core_lx $west_ux $members $::env(WEST_END_UNITS)]

# Check and save
check_macros $halo [expr {min($halo, $queue_gap - 0.05)}]
save_stage 2_2_macros
