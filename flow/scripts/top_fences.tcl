# Stations: the top registers at each partition's north pins go into a fence
# just above that partition, and those at its south (egress) pins into a fence
# at the foot of the channel to its west, so that every one stays within
# 100 um of its pin. Without them the placer pulls the reference response
# registers of the outer partitions towards the crossbar in the middle of the
# band, and the egress input registers up the channel towards the FIFO.

source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells in %.1f x %.1f um" $name [llength $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

lassign [top_master_size $::env(PANEL_MASTER)] panel_width panel_height
set gap $::env(STATION_GAP)
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
foreach place [top_panel_places] {
  lassign $place inst x y
  set north {}
  set south {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq "clk" || [string match scan_* [$mterm getName]]} continue
    # A pin that reaches many registers has no port register of its own. The
    # fetch request's valid enables its whole station word (28 registers), which
    # must stay near the pin to keep the port budget.
    set found [top_pin_registers $iterm 0]
    if {[llength $found] > 32} continue
    set side [expr {[[$iterm getBBox] yMin] >= ($y + $panel_height / 2.0) * $dbu ? "north" : "south"}]
    foreach register $found {
      dict set $side [$register getName] $register
    }
  }

  set bottom [expr {$y + $panel_height + $gap}]
  fence "station_[$inst getName]" [dict values $north] $x $bottom [expr {$x + $panel_width}] \
    [expr {$bottom + $::env(STATION_DEPTH)}]
  fence "egress_[$inst getName]" [dict values $south] [expr {$west_edge + $gap}] $core_bottom \
    [expr {$x - $gap}] [expr {$core_bottom + $::env(EGRESS_DEPTH)}]
  set west_edge [expr {$x + $panel_width}]
}

