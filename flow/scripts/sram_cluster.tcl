# Places of the accumulator SRAMs, shared by the pin and macro scripts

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
  set top [expr {$core_bottom + floor(($top - $core_bottom) / $row_height) * $row_height}]
  set bottom [expr {$top - $::env(SRAM_ROW_GAP) - $height}]
  set bottom [expr {$core_bottom + floor(($bottom - $core_bottom) / $row_height) * $row_height}]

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
