# ECO round on the routed partition: what the extracted layout still misses
# (hold, setup, slew and load) is repaired in place, the touched nets are
# routed again and the rows refilled. A clean layout passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_repair.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_misses {} {
  set misses {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < 0} {
      lappend misses "setup $corner $setup"
    }
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
      lappend misses "hold $corner $hold"
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  if {[string trim $text] ne ""} {
    lappend misses "slew or load"
  }
  return $misses
}

set misses [eco_misses]
puts "ECO: before, [expr {[llength $misses] ? [join $misses {, }] : {nothing missed}}]"

if {[llength $misses]} {
  # Fillers come out first, so that new cells find room next to their loads.
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [$inst getName]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }

  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -verbose
  with_hold_cells {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_repair_args -verbose}
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "ECO: [llength $fillers] fillers taken out and the rows filled again"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
