# Placed timing of dpa_top at both corners, station distances, and a DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_wns > $reports/3_placed_wns.txt
report_tns > $reports/3_placed_tns.txt
report_worst_slack -min > $reports/3_placed_hold_worst.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_placed_setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_placed_setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_placed_electrical.txt
report_design_area > $reports/3_placed_area.txt

# Functional mode as sign-off times it: the flow leaves scan_en and test_mode
# free so that shift paths get hold repair, and sign-off holds both at 0 here.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_wns > $reports/3_placed_func_wns.txt
report_tns > $reports/3_placed_func_tns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/3_placed_func_setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_placed_func_setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_placed_func_hold_paths.txt
unset_case_analysis [get_ports {scan_en test_mode}]

# Stations: each partition pin must meet a top register within 100 um.
source [file join [file dirname [info script]] top_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stations [open $reports/3_placed_stations.txt w]
puts $stations "partition  pins  without-register  farthest-um  over-100-um"
set total_over 0
foreach inst [top_instances $::env(PANEL_MASTER)] {
  set pins 0
  set lonely {}
  set farthest 0
  set over 0
  set far {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] < 2} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk" || [string match scan_* $name]} continue
    incr pins
    lassign [box_centre [$iterm getBBox]] px py
    set registers [top_pin_registers $iterm 0]
    if {![llength $registers]} {
      lappend lonely $name
      continue
    }
    set nearest 1e12
    foreach register $registers {
      lassign [box_centre [$register getBBox]] rx ry
      set nearest [expr {min($nearest, abs($rx - $px) + abs($ry - $py))}]
    }
    set nearest [expr {$nearest / double($dbu)}]
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > 100} {
      incr over
      lappend far [format "%s %.0f" $name $nearest]
    }
  }
  incr total_over $over
  puts $stations [format "%-10s %5d %17d %12.1f %12d" [$inst getName] $pins [llength $lonely] $farthest $over]
  if {[llength $lonely]} {
    puts $stations "  pins without a register: [lrange $lonely 0 9]"
  }
  if {[llength $far]} {
    puts $stations "  farther than 100 um: [lrange [lsort -real -decreasing -index 1 $far] 0 9]"
  }
}
close $stations
puts "Stations: $total_over partition pins farther than 100 um from their register"

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
