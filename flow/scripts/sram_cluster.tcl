# Places of the accumulator SRAMs, shared by the pin and macro scripts

# The lowest y of a cell row, at or below the given row, that also puts the
# SRAM's M4 pins on M4 tracks. Rows and tracks meet only every 2.16 um (eight
# rows), and a pin between tracks has no access for the router.
proc sram_row {master row} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_bottom [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set layer [[ord::get_db_tech] findLayer M4]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set box [lindex [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
  set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set k [expr {int($row)}]} {$k > int($row) - 16} {incr k -1} {
    set y [expr {$core_bottom + $k * $row_height}]
    if {[lsearch -exact -integer -sorted $tracks [expr {$y + $pin_offset}]] >= 0} {
      return [expr {$y / double($dbu)}]
    }
  }
  error "no row near row $row puts the SRAM pins on M4 tracks"
}

proc sram_cluster {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  set cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)" *]
  if {[llength $cells] != 4} {
    error "expected four $::env(SRAM_MASTER) instances, found [llength $cells]"
  }
  set by_name {}
  foreach cell $cells {
    dict set by_name [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }
  set insts [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

  set master [[lindex $insts 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set site_width 0.054
  set row_height 0.270

  # east column flush with the core edge, west column mirrored across the channel
  set east [expr {$core_right - $width}]
  set west [expr {$east - $::env(SRAM_CHANNEL) - $width}]
  set west [expr {$core_left + floor(($west - $core_left) / $site_width) * $site_width}]

  # rows below the band of north pin registers
  set top [expr {$core_top - $::env(SRAM_NORTH_MARGIN) - $height}]
  set top [sram_row $master [expr {floor(($top - $core_bottom) / $row_height)}]]
  set bottom [expr {$top - $::env(SRAM_ROW_GAP) - $height}]
  set bottom [sram_row $master [expr {floor(($bottom - $core_bottom) / $row_height)}]]

  # bank A (SRAMs 0 and 1) above bank B (SRAMs 2 and 3)
  set places [list \
    [list $west $top MY] [list $east $top R0] \
    [list $west $bottom MY] [list $east $bottom R0]]
  set result {}
  foreach inst $insts place $places {
    lappend result [list [$inst getName] {*}$place]
  }
  return $result
}
