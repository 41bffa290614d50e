# ECO round on the routed top: what the extracted layout still misses (hold,
# setup, slew and load) is repaired in place, the touched nets are routed
# again and the rows refilled. A clean layout passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_load_routed.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
load_routed_top 6_0_routed.odb 6_0_routed.spef
set_dont_use $::env(DONT_USE_CELLS)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slew is repaired to 90% of the 320 ps limit, so that the detours of the
# round's own routing do not take a repaired net over the limit again.
set_max_transition [expr {0.9 * 320}] [current_design]

proc eco_misses {} {
  set misses {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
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

# nets of the pins that break a slew or load limit at any corner
proc limit_violator_nets {} {
  set nets {}
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  foreach line [split $text "\n"] {
    if {[lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet [lindex $line 0]]
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0} {
      error "ECO: no net found for the limit report line '$line'"
    }
    dict set nets [get_full_name $net] 1
  }
  return $nets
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

  # Only the nets that break a slew or load limit are repaired. Left to
  # itself, the repair also buffers some 5,000 nets into and over the
  # partitions for edge rates that no limit asks for, and their buffers
  # overflow the channels.
  set limit_nets [limit_violator_nets]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $limit_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [dict size $limit_nets] nets over a slew or load limit, [llength $held] others held"
  repair_design -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  with_hold_cells {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_repair_args -verbose}
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  # A call that stops with violations left goes on from its wires in the next.
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
    puts "ECO: $markers violations after the router's call [expr {$call - 1}], calling it again"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    set markers [detailed_route_num_drvs]
  }
  if {$markers > 0} {
    error "ECO: the router left $markers violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "ECO: [llength $fillers] fillers taken out and the rows filled again"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
