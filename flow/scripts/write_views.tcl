# Timing view of the placed partition for one corner, and its abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
