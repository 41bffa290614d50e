# Global route of the placed top and the crossing count at the middle of the
# reference SRAM block: east-west wires over the back-to-back pair against the
# tracks there, and gcell use over the two middle SRAMs

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_plan.tcl]

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the middle pair (banks 1 and 2) and the strip below the block
set places [top_sram_places]
lassign [lindex $places 1] inst_1 x1 sram_bottom
lassign [lindex $places 2] inst_2 x2
lassign [top_master_size $::env(REFERENCE_SRAM)] sram_width sram_height
set sram_top [expr {$sram_bottom + $sram_height}]
lassign [lindex [top_panel_places] 0] panel_inst panel_x panel_y
lassign [top_master_size $::env(PANEL_MASTER)] panel_width panel_height
set strip_bottom [expr {$panel_y + $panel_height}]

# horizontal tracks of a layer between two heights
proc tracks_between {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y < $high} {
      incr count
    }
  }
  return $count
}

set report [open $::env(REPORTS_DIR)/3_crossing.txt w]

# Wires that cross a north-south line through the middle of bank 1 and of bank 2,
# by layer, over the SRAMs and in the strip below them. Over the SRAMs only M6
# runs east and west.
foreach line_um [list [expr {$x1 + $sram_width / 2.0}] [expr {$x2 + $sram_width / 2.0}]] {
  set line_x [expr {round($line_um * $dbu)}]
  set demand [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] >= $line_x || [$box xMax] <= $line_x} continue
      set layer [[$guide getLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= $sram_bottom * $dbu && $y < $sram_top * $dbu} {
        dict incr demand "$layer sram"
      } elseif {$y >= $strip_bottom * $dbu && $y < $sram_bottom * $dbu} {
        dict incr demand "$layer strip"
      }
    }
  }
  puts $report [format "Line x = %.3f um, SRAMs %.2f to %.2f um, strip %.2f to %.2f um" \
    $line_um $sram_bottom $sram_top $strip_bottom $sram_bottom]
  puts $report "layer  part   wires  tracks  use"
  set total_wires 0
  set total_tracks 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    foreach {part low high} [list sram $sram_bottom $sram_top strip $strip_bottom $sram_bottom] {
      set wires [expr {[dict exists $demand "$layer_name $part"] ? [dict get $demand "$layer_name $part"] : 0}]
      set tracks [tracks_between $layer [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
      if {$part eq "sram" && $layer_name ne "M6"} {
        set tracks 0
      }
      incr total_wires $wires
      incr total_tracks $tracks
      puts $report [format "%-6s %-6s %5d  %6d  %s" $layer_name $part $wires $tracks \
        [expr {$tracks ? [format "%.0f%%" [expr {100.0 * $wires / $tracks}]] : "-"}]]
    }
  }
  puts $report [format "all    both   %5d  %6d  %.0f%%\n" $total_wires $total_tracks [expr {100.0 * $total_wires / $total_tracks}]]
  puts [format "Crossing at x = %.1f um: %d wires on %d tracks" $line_um $total_wires $total_tracks]
}

# Gcell use over banks 1 and 2: nets with a guide on a layer in a gcell against
# the layer's tracks through the gcell; M7 has a third of its tracks reserved.
set gcell 1e9
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gcell [expr {min($gcell, [$box dx], [$box dy])}]
  }
}
set area_x0 [expr {round($x1 * $dbu)}]
set area_x1 [expr {round(($x2 + $sram_width) * $dbu)}]
set area_y0 [expr {round($sram_bottom * $dbu)}]
set area_y1 [expr {round($sram_top * $dbu)}]
set use [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    for {set gx [expr {max([$box xMin], $area_x0) / $gcell}]} {$gx * $gcell < min([$box xMax], $area_x1)} {incr gx} {
      for {set gy [expr {max([$box yMin], $area_y0) / $gcell}]} {$gy * $gcell < min([$box yMax], $area_y1)} {incr gy} {
        dict set use "$layer $gx $gy" [$net getId] 1
      }
    }
  }
}
puts $report [format "Gcell use over banks 1 and 2 (gcell %.2f um)" [expr {$gcell / double($dbu)}]]
puts $report "layer  capacity  mean  worst"
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set capacity [expr {$gcell / double([$layer getPitch])}]
  if {$layer_name eq "M7"} {
    set capacity [expr {$capacity * 2.0 / 3.0}]
  }
  set sum 0
  set worst 0
  set cells 0
  for {set gx [expr {$area_x0 / $gcell}]} {$gx * $gcell < $area_x1} {incr gx} {
    for {set gy [expr {$area_y0 / $gcell}]} {$gy * $gcell < $area_y1} {incr gy} {
      set count [expr {[dict exists $use "$layer_name $gx $gy"] ? [dict size [dict get $use "$layer_name $gx $gy"]] : 0}]
      incr sum $count
      set worst [expr {max($worst, $count)}]
      incr cells
    }
  }
  puts $report [format "%-6s %8.1f  %3.0f%%  %4.0f%%" $layer_name $capacity \
    [expr {100.0 * $sum / $cells / $capacity}] [expr {100.0 * $worst / $capacity}]]
}
close $report
