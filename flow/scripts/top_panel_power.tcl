# Partitions onto the top grid: a via stack from each partition M6 strap up to
# the M8 strap of the same net above it, wherever an M9 strap of that net
# crosses. The stacks stand in the free M7 gaps, with small M7 landings only.

source [file join [file dirname [info script]] top_plan.tcl]

global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Landing 0.544 um wide (the widest M7 width in the rules) over the strap's
# height; cuts on a 78 nm pitch, which the V6 and V7 spacing rules need.
set landing [expr {round(0.544 * $dbu)}]
set cut_pitch [expr {round(0.078 * $dbu)}]
set cut_margin [expr {round(0.027 * $dbu)}]

# boxes of one net on one layer
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_boxes [net_boxes $net $m8]
  set m9_boxes [net_boxes $net $m9]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [top_instances $::env(PANEL_MASTER)] {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "[$inst getName]/$net_name is not on $net_name"
    }
    lassign [$inst getLocation] origin_x origin_y
    set stacks 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne $m6} continue
        set strap [list [expr {$origin_x + [$pin_box xMin]}] [expr {$origin_y + [$pin_box yMin]}] \
          [expr {$origin_x + [$pin_box xMax]}] [expr {$origin_y + [$pin_box yMax]}]]
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        foreach m9_box $m9_boxes {
          lassign $m9_box x0 y0 x1 y1
          set centre [expr {($x0 + $x1) / 2}]
          set site [list [expr {$centre - $landing / 2}] $strap_y0 [expr {$centre + $landing / 2}] $strap_y1]
          if {![overlaps $site $m9_box] || [lindex $site 0] < $strap_x0 || [lindex $site 2] > $strap_x1} continue
          foreach stripe $reserved {
            if {[overlaps $stripe $site]} {
              error "a stack of $net_name at [expr {$centre / double($dbu)}] um lies in the M7 reservation"
            }
          }
          set covered 0
          foreach m8_box $m8_boxes {
            lassign $m8_box bx0 by0 bx1 by1
            if {$bx0 <= [lindex $site 0] && $bx1 >= [lindex $site 2] && $by0 <= $strap_y0 && $by1 >= $strap_y1} {
              set covered 1
              break
            }
          }
          if {!$covered} continue

          odb::dbSBox_create $swire $m7 {*}$site STRIPE
          for {set y [expr {$strap_y0 + $cut_margin}]} {$y <= $strap_y1 - $cut_margin} {incr y $cut_pitch} {
            for {set x [expr {[lindex $site 0] + $cut_margin}]} {$x <= [lindex $site 2] - $cut_margin} {incr x $cut_pitch} {
              odb::dbSBox_create $swire $via67 $x $y STRIPE
              odb::dbSBox_create $swire $via78 $x $y STRIPE
            }
          }
          incr stacks
        }
      }
    }
    if {$stacks == 0} {
      error "no via stack joins [$inst getName]/$net_name to the grid"
    }
    puts "Partition power: [$inst getName] $net_name $stacks stacks"
  }
}
