# Placed timing of dpa_panel at both corners, and a DEF for the floorplan check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_wns > $reports/3_placed_wns.txt
report_tns > $reports/3_placed_tns.txt
report_worst_slack -min > $reports/3_placed_hold_worst.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_placed_setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_placed_setup_ends.txt
report_checks -path_delay max -corner slow -from [all_inputs] -digits 1 > $reports/3_placed_input_paths.txt
report_checks -path_delay max -corner slow -to [all_outputs] -digits 1 > $reports/3_placed_output_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_placed_electrical.txt
report_design_area > $reports/3_placed_area.txt

# the flow stops on an unconstrained or unclocked item, an illegal placement or an open supply
with_output_to_variable findings {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup found unconstrained or unclocked items"
}
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected everywhere"
  }
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v
