# Timing view of the partition for one corner, and its abstract with the slow
# one. Of the final layout, with the parasitics extracted from its wires; of
# the placed one (PANEL_VIEW_STAGE = placed, for the landing test), with
# parasitics estimated from the placement.

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
set tag $::env(PANEL_VIEW_TAG)
set name $::env(DESIGN_NAME)
set views $::env(PANEL_VIEWS)
set stage [expr {[info exists ::env(PANEL_VIEW_STAGE)] ? $::env(PANEL_VIEW_STAGE) : "final"}]

if {$stage eq "placed"} {
  load_design 3_place.odb 3_place_views.sdc
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  load_design 6_final.odb 6_final_views.sdc
  # extraction of the routed layout, the one rule set the kit has
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${name}_$tag.spef
  read_spef -corner $corner $views/${name}_$tag.spef
  set_propagated_clock [all_clocks]
} else {
  error "PANEL_VIEW_STAGE is '$stage', not placed or final"
}

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$tag $views/${name}_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
