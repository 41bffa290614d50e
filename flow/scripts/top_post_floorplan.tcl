# dpa_top after the outline: the M7 reservation, then scan flops

# One third of the M7 tracks over the whole die is kept free for the
# accelerator's fabric: stripes of 16 tracks in every 48, from the west edge.
# Each blockage covers exactly the wires of its 16 tracks (15 pitches plus a
# wire width), so the tracks beside it stay usable at minimum spacing. The last
# stripe is cut at the die edge, and we check that it still blocks a third.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set pitch [$layer getPitch]
set width [$layer getWidth]
set die [$block getDieArea]
set tracks [$block findTrackGrid $layer]
set origins [$tracks getGridX]
set first [lindex $origins 0]
set track_count [llength $origins]
set reserved 0
set stripes 0
for {set start 0} {$start < $track_count} {incr start 48} {
  set last [expr {min($start + 15, $track_count - 1)}]
  set x_low [expr {[lindex $origins $start] - $width / 2}]
  set x_high [expr {[lindex $origins $last] + $width / 2}]
  odb::dbObstruction_create $block $layer $x_low [$die yMin] $x_high [$die yMax]
  incr reserved [expr {$last - $start + 1}]
  incr stripes
}
set share [expr {double($reserved) / $track_count}]
puts [format "M7 reservation: %d stripes, %d of %d tracks (%.2f%%), pitch %.3f um" \
  $stripes $reserved $track_count [expr {100 * $share}] [expr {$pitch / double($dbu)}]]
if {$share < 1.0 / 3} {
  error "M7 reservation below a third of the tracks"
}

source [file join [file dirname [info script]] scan_swap.tcl]
