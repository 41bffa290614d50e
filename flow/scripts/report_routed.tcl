# Routed timing of dpa_panel at both corners on extracted parasitics, the clock
# tree, router markers and global-route overflow, as one summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The final report writes one extraction; each corner reads it for itself,
# since a single read leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set summary [open $reports/6_routed_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {name side} {setup_wns max setup_tns max hold_wns min hold_tns min} {
    if {[string match *wns $name]} {
      set value [sta::worst_slack_scene $scene $side]
    } else {
      set value [sta::total_negative_slack_scene_cmd $scene $side]
    }
    puts $summary [format "%s_%s_ps %.1f" $name $corner [sta::time_sta_ui $value]]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/6_routed_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/6_routed_hold_$corner.txt
}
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

# buffer tree of scan_en (buffers and inverters): cells, levels, widest fanout
# and the pins it reaches
proc scan_enable_tree {net level} {
  set tree [dict create buffers 0 depth $level fanout 0 pins 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::buffer_masters} {
      set below [scan_enable_tree [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      dict incr tree buffers [expr {1 + [dict get $below buffers]}]
      dict incr tree pins [dict get $below pins]
      dict set tree depth [expr {max([dict get $tree depth], [dict get $below depth])}]
      dict set tree fanout [expr {max([dict get $tree fanout], [dict get $below fanout])}]
    } else {
      dict incr tree pins
    }
  }
  dict set tree fanout [expr {max([dict get $tree fanout], $loads)}]
  return $tree
}
set ::buffer_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend ::buffer_masters [$master getName]
    }
  }
}
set tree [scan_enable_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0]
dict for {key value} $tree {
  puts $summary "scan_en_$key $value"
}

with_output_to_variable text report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
puts $summary "cell_area_um2 $area"
puts $summary "utilization_pct $utilization"
close $summary

source [file join [file dirname [info script]] report_clock.tcl]
report_clock_tree $reports/6_clock.txt
