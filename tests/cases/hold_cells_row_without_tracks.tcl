# Bad input of the hold cell pin access test: the row of hold_HB1xp67_R_0 loses its M2 signal
# tracks, so none of its pins has an access point. An M1 obstruction over the pin's own shapes
# leaves its access points in place, which is why the tracks are taken out instead.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M2]
set inst [$block findInst hold_HB1xp67_R_0]
set bottom [lindex [$inst getLocation] 1]
set top [[$inst getBBox] yMax]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]

# the grid of make_tracks.tcl (in nm), with a gap over that row
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX 9 [expr {($width - 9) / 36 + 1}] 36
$grid addGridPatternY 270 [expr {$height / 270}] 270
foreach offset {45 81 117 153 189 225} {
  set below [expr {($bottom - $offset + 269) / 270}]
  if {$below > 0} {
    $grid addGridPatternY $offset $below 270
  }
  set above [expr {$offset + 270 * (($top - $offset) / 270 + 1)}]
  $grid addGridPatternY $above [expr {($height - $above) / 270 + 1}] 270
}
