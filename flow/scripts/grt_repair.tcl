# Repair on the global routes
#
# The stock stage's repair, in its order, with hold repaired apart so that it
# alone may use the kit's hold cells.

source [file join [file dirname [info script]] hold_repair.tcl]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
with_hold_cells {repair_timing_helper -hold {*}$::hold_repair_args}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
