# dpa_top power grid: M8 and M9 over the whole die, M1/M2 rails and M5 straps
# for the top's own cells, stacked vias down to the partitions' M6 straps

source [file join [file dirname [info script]] top_plan.tcl]

# Supply connections, without the partitions for now: the grid is built over
# the whole die, and the partitions join it afterwards through their own via
# stacks (top_panel_power.tcl), because a macro grid over a partition builds
# nothing here.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [top_instances $::env(PANEL_MASTER)] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Free M7 gaps: the reservation's stripes repeat every 48 tracks from the first
# track, and the 32 tracks after each stripe are free. Every via stack through M7
# must land in such a gap.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_first [expr {[lindex [[$block findTrackGrid $m7] getGridX] 0] / double($dbu)}]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set reserve_period [expr {48 * $m7_pitch}]
set gap_centre [expr {$m7_first + (16 + 47) / 2.0 * $m7_pitch}]

# The partition's M6 power pins, in its own frame: lowest strap, pitch and width
proc panel_straps {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(PANEL_MASTER)]
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set ys [lsort -real $ys]
  if {[llength $ys] < 2} {
    error "$::env(PANEL_MASTER) has no M6 straps of $net"
  }
  return [list [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}] $width]
}
lassign [lindex [top_panel_places] 0] first_panel panel_x panel_y
lassign [panel_straps VDD] vdd_centre panel_pitch vdd_width
lassign [panel_straps VSS] vss_centre
set vdd_centre [expr {$panel_y + $vdd_centre}]
set vss_centre [expr {$panel_y + $vss_centre}]

# top grid; a strap's offset here places the centre of the first strap, which
# is the ground strap
define_pdn_grid -name top -voltage_domains CORE

# rails and M5 straps for the top's own cells; the M5 pairs stand in the free
# M7 gaps, every second gap, so that their stacks up to M8 avoid the reservation
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_offset [expr {$gap_centre - ($m5_width + $m5_spacing) / 2.0 - $core_left}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch [expr {2 * $reserve_period}] -offset $m5_offset

# M8: one strap over each partition M6 strap, of its own net and as wide, so
# that the stacks from M6 up to M9 pass through it
set m8_width [expr {$vdd_width}]
foreach net {VDD VSS} centre [list $vdd_centre $vss_centre] {
  set offset [expr {$centre - $core_bottom}]
  set offset [expr {$offset - floor($offset / $panel_pitch) * $panel_pitch}]
  add_pdn_stripe -grid top -layer M8 -nets $net -width $m8_width -pitch $panel_pitch -offset $offset
}

# M9: a strap in every free M7 gap, VDD and VSS in turn, so that each rail has
# a strap every 6.1 um (at least two under each 16 um pad) and every stack from
# M6 lands on M7 between the reservation's stripes. The straps are as wide as
# the deck allows (2 um), because the band above the last bump row is fed
# along them over 43 um.
set m9_width 1.92
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$reserve_period - $m9_width}] \
  -pitch [expr {2 * $reserve_period}] -offset [expr {$gap_centre - $core_left}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: the top's M5 straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::env(REFERENCE_SRAM)] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

# The loop-state SRAM is 6.1 um wide, so only one thin M5 pair of the top grid
# crosses it, and its pins reached the grid through two stacks of single cuts
# (42 mV of drop at sign-off). It gets a wide M5 pair of its own in the other
# free M7 gap over it, with stacks up to M8.
set state_sram [lindex [top_instances $::env(STATE_SRAM)] 0]
set state_box [$state_sram getBBox]
set state_left [expr {[$state_box xMin] / double($dbu)}]
set state_right [expr {[$state_box xMax] / double($dbu)}]
set state_pair_width 1.128
set state_centre ""
for {set centre [expr {$gap_centre + $reserve_period}]} {$centre < $state_right} \
    {set centre [expr {$centre + 2 * $reserve_period}]} {
  if {$centre - $state_pair_width / 2 >= $state_left && $centre + $state_pair_width / 2 <= $state_right} {
    set state_centre $centre
    break
  }
}
if {$state_centre eq ""} {
  error "no free M7 gap lies over [$state_sram getName]"
}
define_pdn_grid -name state_sram -voltage_domains CORE -macro -instances [list [$state_sram getName]] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid state_sram -layer M5 -width 0.504 -spacing 0.12 -pitch [expr {4 * $reserve_period}] \
  -offset [expr {$state_centre - $state_pair_width / 2 - $state_left}]
add_pdn_connect -grid state_sram -layers {M4 M5}
add_pdn_connect -grid state_sram -layers {M5 M8} -cut_pitch {0.078 0.078}
