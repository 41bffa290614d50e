# Bump sources for the drop analysis: each rail's bumps on a 50 um grid, the two
# rails side by side in every row, with a pair centred over the reference SRAM
# block and rows through the partitions' SRAM clusters. Each bump becomes the
# points on every M9 strap of its rail under its 16 um pad. Writes the
# [power] sources lines of the sign-off configuration.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

# centre of the reference SRAM block
set left 1e9
set right -1e9
set bottom 1e9
set top -1e9
foreach inst [top_instances $::env(REFERENCE_SRAM)] {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin] / double($dbu))}]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set top [expr {max($top, [$box yMax] / double($dbu))}]
}
set centre_x [expr {($left + $right) / 2.0}]
set centre_y [expr {($bottom + $top) / 2.0}]

# M9 straps of a net: {x centre, y low, y high}
proc m9_straps {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

set output [open $::env(BUMP_SOURCES) w]
puts $output "# bump sources written by flow/scripts/top_bumps.tcl from the placed top"
foreach net_name {VDD VSS} shift [list [expr {-$pitch / 4.0}] [expr {$pitch / 4.0}]] {
  set straps [m9_straps [$block findNet $net_name]]
  set first_x [expr {$centre_x + $shift - floor(($centre_x + $shift - $pad / 2.0) / $pitch) * $pitch}]
  set first_y [expr {$centre_y - floor(($centre_y - $pad / 2.0) / $pitch) * $pitch}]
  set points {}
  set bumps 0
  for {set y $first_y} {$y + $pad / 2.0 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $first_x} {$x + $pad / 2.0 <= $die_width} {set x [expr {$x + $pitch}]} {
      set under 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad / 2.0 && $y >= $low && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
          incr under
        }
      }
      if {$under < 2} {
        error [format "%s bump at %.1f %.1f um has %d M9 straps under its pad" $net_name $x $y $under]
      }
      incr bumps
    }
  }
  puts $output "# $net_name: $bumps bumps, [llength $points] points"
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: $net_name $bumps bumps, [llength $points] points"
}
close $output
