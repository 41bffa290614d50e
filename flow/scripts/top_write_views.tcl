# Timing view and parasitics of the final top for one corner; the abstract
# with the slow one

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

set corner $::env(CORNERS)
set tag $::env(TOP_VIEW_TAG)
set name $::env(DESIGN_NAME)
set views $::env(TOP_VIEWS)

# extraction of the routed layout, the one rule set the kit has
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$tag.spef
read_spef -corner $corner $views/${name}_$tag.spef
set_propagated_clock [all_clocks]

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$tag $views/${name}_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
