# Hold repair with the kit's hold cells
#
# The dont-use list bars every xp cell, the hold cells HB1xp67 to HB4xp67
# with them. They give two to three times the delay of a BUFx2 for their
# area, so they are freed for hold repair alone and barred again after it.
# Their pin access on the routing grid is checked by make check-hold-cells.
# The RVT flavour is the slowest of the three that the flow loads.
#
# HOLD_REPAIR_ARGS holds the layout tool's own options for every hold repair.
# They make it stop where an end meets the margin: without them, the top's
# first ECO round met its 10 ps margin after 533 buffers and went on to 1,481.

set ::hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set ::hold_repair_args $::env(HOLD_REPAIR_ARGS)
}

proc with_hold_cells {command} {
  set cells [get_lib_cells -quiet {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set names [lsort -unique [lmap cell $cells {get_property $cell name}]]
  if {[llength $names] != 4} {
    error "hold repair: expected the four RVT hold cells, found $names"
  }
  unset_dont_use $cells
  set status [catch {uplevel 1 $command} result]
  set_dont_use $::env(DONT_USE_CELLS)
  if {$status} {
    error $result
  }
  return $result
}
