# Slice macro placement

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/macros.tcl
load_stage $::env(OUT)/2_1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_ux [expr {[$core xMax] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set halo $::env(MACRO_HALO)
set channel $::env(LINE_CHANNEL)

# Find the SRAMs
set lines [macros_of fakeram_256x128]
set tag [macros_of fakeram_256x64]
set miss [macros_of fakeregfile_64x64]
if {[llength $lines] != 4 || [llength $tag] != 1 || [llength $miss] != 1} {
  error "Slice SRAMs: expected 4 line, 1 tag and 1 miss-queue macro, found $lines / $tag / $miss"
}

# Stand the line SRAMs upright, centred in height
set line_master [[ord::get_db] findMaster fakeram_256x128]
set line_width [expr {[$line_master getWidth] / double($units)}]
set line_height [expr {[$line_master getHeight] / double($units)}]
set line_y [expr {($core_ly + $core_uy - $line_height) / 2}]

# Place W0 and W1 at the west end, pins facing east
set w0_x $core_lx
set w1_x [expr {$w0_x + $line_width + $channel}]
place_on_tracks [lindex $lines 0] $w0_x $line_y MY
place_on_tracks [lindex $lines 1] $w1_x $line_y MY

# Place W2 and W3 at the east end, pins facing west
set w3_x [expr {$core_ux - $line_width}]
set w2_x [expr {$w3_x - $channel - $line_width}]
place_on_tracks [lindex $lines 2] $w2_x $line_y R0
place_on_tracks [lindex $lines 3] $w3_x $line_y R0

# Find the centre region between the line SRAM columns
set centre_lx [expr {$w1_x + $line_width + $halo}]
set centre_ux [expr {$w2_x - $halo}]
set centre_x [expr {($centre_lx + $centre_ux) / 2}]

# Stand the tag SRAM at the north end of the centre, pins facing west.
# Turned on its side, its pin rd_out[0], 48 nm from the macro's end, had no
# access point in the router at any position or mirror that was tried.
set tag_master [[ord::get_db] findMaster fakeram_256x64]
set tag_width [expr {[$tag_master getWidth] / double($units)}]
set tag_height [expr {[$tag_master getHeight] / double($units)}]
place_on_tracks [lindex $tag 0] [expr {$centre_x - $tag_width / 2}] [expr {$core_uy - $tag_height - 0.1}] R0

# Stand the miss queue at the south end of the centre, pins facing west.
# Laid on its side (R270), its M4 pins ran across the M4 tracks, and the
# router left 730 violations on them after 64 passes
set miss_master [[ord::get_db] findMaster fakeregfile_64x64]
set miss_width [expr {[$miss_master getWidth] / double($units)}]
place_on_tracks [lindex $miss 0] [expr {$centre_x - $miss_width / 2}] $core_ly R0

# Keep cells out of the channels in front of W0 and W3, which carry their
# buses past W1 and W2; the macro halos are cut with the taps
set channel_ly [expr {$line_y - $halo}]
set channel_uy [expr {$line_y + $line_height + $halo}]
remove_rows [expr {$w0_x + $line_width}] $channel_ly $w1_x $channel_uy
remove_rows [expr {$w2_x + $line_width}] $channel_ly $w3_x $channel_uy

# Check and save
check_macros $halo
puts [format "Centre region: x %.2f to %.2f um" $centre_lx $centre_ux]
save_stage 2_2_macros
