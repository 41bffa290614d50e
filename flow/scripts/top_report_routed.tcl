# Routed timing of dpa_top at both corners on extracted parasitics, in the
# flow's constraints and in functional mode, the clock trees, router markers,
# global-route overflow and the M7 reservation, as one summary

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_load_routed.tcl]
load_routed_top 6_final.odb 6_final.spef

set reports $::env(REPORTS_DIR)
set summary [open $reports/6_routed_summary.txt w]

proc corner_slack {summary reports tag} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {name side} {setup_wns max setup_tns max hold_wns min hold_tns min} {
      if {[string match *wns $name]} {
        set value [sta::worst_slack_scene $scene $side]
      } else {
        set value [sta::total_negative_slack_scene_cmd $scene $side]
      }
      puts $summary [format "%s%s_%s_ps %.1f" $tag $name $corner [sta::time_sta_ui $value]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $reports/6_routed_${tag}setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -digits 1 > $reports/6_routed_${tag}hold_$corner.txt
  }
}

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too; sign-off holds both at 0 in functional mode.
corner_slack $summary $reports ""
set_case_analysis 0 [get_ports {scan_en test_mode}]
corner_slack $summary $reports func_
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_routed_electrical.txt

# router markers left on the routed design
drt::check_drc -output_file $reports/6_routed_drc.rpt
set markers 0
if {[file exists $reports/6_routed_drc.rpt]} {
  set stream [open $reports/6_routed_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts $summary "router_markers $markers"

# overflow of the global route, from the final congestion table of its log
set overflow ""
set log [open [file join $::env(WORK_HOME) logs asap7 $::env(DESIGN_NICKNAME) base 5_1_grt.log]]
while {[gets $log line] >= 0} {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> total]} {
    set overflow $total
    break
  }
}
close $log
if {$overflow eq ""} {
  error "no congestion table in the global route log"
}
puts $summary "grt_overflow $overflow"

# M7: the reserved share of the tracks, and every signal wire or via landing
# on M7 that lies in a reserved stripe
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set track_x [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach x $track_x {
  foreach stripe $stripes {
    if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} {
      incr reserved
      break
    }
  }
}
if {![llength $stripes]} {
  error "no M7 reservation in the routed database"
}
puts $summary [format "m7_reserved_pct %.2f" [expr {100.0 * $reserved / [llength $track_x]}]]

proc in_stripe {x0 x1} {
  foreach stripe $::m7_stripes {
    if {$x0 < [lindex $stripe 1] && $x1 > [lindex $stripe 0]} {
      return 1
    }
  }
  return 0
}
set ::m7_stripes $stripes

# The signal wiring is read from the routed DEF: M7 segments, and the M7 side
# of the vias from M6 (VIA67) or up to M8 (VIA78).
set half_width [expr {[$m7 getWidth] / 2}]
set m7_length 0
set m7_inside 0
set stream [open $::env(RESULTS_DIR)/6_final.def]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} continue
  set points [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $rest]
  set xs {}
  set last_x ""
  foreach {all x y} $points {
    if {$x eq "*"} {
      set x $last_x
    }
    lappend xs $x
    set last_x $x
  }
  if {![llength $xs]} continue
  set via ""
  regexp {\)\s+(\S+)\s*;?\s*$} $rest -> via
  if {$layer eq "M7" && [llength $xs] > 1} {
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $half_width}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $half_width}]
    set ys [regexp -all -inline {\( [-0-9*]+ ([-0-9]+)} $rest]
    set ys [lmap {all y} $ys {set y}]
    if {[llength $ys] > 1} {
      incr m7_length [expr {abs([lindex $ys end] - [lindex $ys 0])}]
    }
    if {[in_stripe $x0 $x1]} {
      incr m7_inside
    }
  }
  if {($layer eq "M6" && [string match VIA67* $via]) || ($layer eq "M7" && [string match VIA78* $via])} {
    set x [lindex $xs end]
    if {[in_stripe [expr {$x - $half_width}] [expr {$x + $half_width}]]} {
      incr m7_inside
    }
  }
}
close $stream
set dbu [$block getDbUnitsPerMicron]
puts $summary [format "m7_signal_um %.1f" [expr {double($m7_length) / $dbu}]]
puts $summary "m7_shapes_in_reservation $m7_inside"

with_output_to_variable text report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
puts $summary "design_area_um2 $area"
puts $summary "utilization_pct $utilization"
close $summary

source [file join [file dirname [info script]] top_report_clock.tcl]
report_top_clocks $reports/6_clock.txt
