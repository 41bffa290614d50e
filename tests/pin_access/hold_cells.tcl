# Pin access and detailed routing of the kit's hold cells HB1xp67 to HB4xp67 in LVT, RVT and SLVT

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(PIN_ACCESS_DIR)
set here [file dirname [file normalize [info script]]]
file mkdir $out

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_verilog $here/hold_cells.v
link_design hold_cells
create_clock -name clk -period 500 [get_ports clk]

# floorplan: 26 rows of 200 sites, N and FS in turn
initialize_floorplan -site asap7sc7p5t -die_area {0 0 12.96 9.18} -core_area {1.08 1.08 11.88 8.1}
source $platform/openRoad/make_tracks.tcl

# power grid as in the partition: M1 and M2 rails, M5 and M6 straps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.322}

# Cells are placed by hand, abutted from x (um) along row, in the row's orientation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
proc place_row {row x names} {
  global block dbu rows
  set row [lindex $rows $row]
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  set left [expr {round($x * $dbu)}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
}

# Every variant takes two rows, one N and one FS, with two groups each. In the even groups
# the hold cell abuts two buffers, in the odd ones two flops.
set variants {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavour {R L SL} {
    lappend variants ${size}_$flavour
  }
}
set row 0
foreach variant $variants {
  foreach pair {{0 1} {2 3}} {
    set x 1.62
    foreach group $pair {
      set tag ${variant}_$group
      if {$group % 2 == 0} {
        set names [list launch_$tag drive_$tag hold_$tag load_$tag capture_$tag]
      } else {
        set names [list drive_$tag launch_$tag hold_$tag capture_$tag load_$tag]
      }
      place_row $row $x $names
      set x [expr {$x + 4.86}]
    }
    incr row
  }
}

# the two chains, every variant abutting the next
foreach chain {0 1} {
  set names [list chain_launch_$chain]
  foreach variant $variants {
    lappend names chain${chain}_$variant
  }
  lappend names chain_capture_$chain
  place_row $row 1.62 $names
  incr row
}

if {[info exists ::env(PIN_ACCESS_BAD_TCL)] && $::env(PIN_ACCESS_BAD_TCL) ne ""} {
  puts "bad input: $::env(PIN_ACCESS_BAD_TCL)"
  source $::env(PIN_ACCESS_BAD_TCL)
}

pdngen
place_pins -hor_layers M4 -ver_layers M5
check_placement -verbose

# global route, with the layers and adjustment of the partition's flow; the router and the
# pin access take their layers from set_routing_layers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -verbose

# Pin access on the routing grid. pin_access stops with an error where a pin has no access point
# and then keeps none at all, so the pins are taken from its report, which may name only some of
# them but counts them all.
set access_stopped [catch {tee -variable access_report {pin_access -verbose 1}} message]
set reported [dict create]
set unreachable unknown
if {$access_stopped} {
  puts "pin access stopped: $message"
  foreach {match name} [regexp -all -inline {No access point for ([^ /]+/[^ .]+)} $access_report] {
    dict set reported $name 1
  }
  regexp {#stdCellPinNoAp\s*=\s*(\d+)} $access_report match unreachable
}

# Preferred access point of every signal pin, the one the router's pin patterns settle on.
# The hold cells' pins are listed, with their counts gathered per master. Where pin access
# stopped, a pin that its report names counts 0 and any other is unknown (-).
set missing 0
set pins 0
set summary [dict create]
set table [open $out/access_points.tsv w]
puts $table "instance\tmaster\torientation\tpin\taccess_points\tlayer"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set points [$iterm getPrefAccessPoints]
    set pin [[$iterm getMTerm] getName]
    set count [llength $points]
    if {$access_stopped} {
      set count [expr {[dict exists $reported [$inst getName]/$pin] ? 0 : "-"}]
    }
    incr pins
    if {$count eq "0"} {
      incr missing
      puts "no access point: [$inst getName]/$pin ($master, $orient)"
    }
    if {[string match HB* $master]} {
      set layers [lsort -unique [lmap point $points {[$point getLayer] getName}]]
      puts $table "[$inst getName]\t$master\t$orient\t$pin\t$count\t[join $layers ,]"
      dict lappend summary $master "$orient $pin $count"
    }
  }
}
close $table
puts "pin access: $pins signal pins, $missing without an access point"

# every variant must show pins in both orientations
set absent 0
puts [format "%-22s %6s %6s %6s %8s" master pins N FS missing]
foreach variant $variants {
  lassign [split $variant _] size flavour
  set master ${size}_ASAP7_75t_$flavour
  set counts [dict create N 0 FS 0 missing 0]
  set entries [expr {[dict exists $summary $master] ? [dict get $summary $master] : {}}]
  foreach entry $entries {
    lassign $entry orient pin points
    dict incr counts $orient
    if {$points eq "0"} {
      dict incr counts missing
    }
  }
  if {[dict get $counts N] == 0 || [dict get $counts FS] == 0} {
    incr absent
  }
  puts [format "%-22s %6d %6d %6d %8d" $master [llength $entries] [dict get $counts N] [dict get $counts FS] [dict get $counts missing]]
}

# Both verdicts on placement and access are given before detailed routing, which may stop on a
# pin without access.
set failures 0
if {$pins == 0 || $absent > 0} {
  puts "CHECK FAIL hold cells: $absent of [llength $variants] hold cell variants not placed in both orientations"
  incr failures
}
if {$access_stopped} {
  puts "CHECK FAIL hold cells: $unreachable pins without an access point, pin access stopped ($missing of $pins signal pins named)"
  incr failures
} elseif {$missing > 0} {
  puts "CHECK FAIL hold cells: $missing of $pins signal pins without an access point"
  incr failures
}

set markers unknown
if {[catch {detailed_route -output_drc $out/drc.rpt -verbose 1} route_error]} {
  puts "CHECK FAIL hold cells: detailed routing stopped: $route_error"
  incr failures
} else {
  set markers [detailed_route_num_drvs]
  puts "detailed route: $markers DRC markers"
  if {$markers != 0} {
    puts "CHECK FAIL hold cells: $markers DRC markers after detailed routing"
    incr failures
  }
}
write_def $out/hold_cells.def

# delays of the hold cells at TT with the routed loads
source $platform/setRC.tcl
estimate_parasitics -global_routing
set delays [open $out/delays.tsv w]
puts $delays "instance\tmaster\trise_ps\tfall_ps"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match HB* $master]} {
    continue
  }
  set name [$inst getName]
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set rise [get_property $edge delay_max_rise]
  set fall [get_property $edge delay_max_fall]
  puts $delays [format "%s\t%s\t%.1f\t%.1f" $name $master $rise $fall]
}
close $delays

if {$failures > 0} {
  exit 1
}
puts "FIGURE hold_cell_pins $pins"
puts "FIGURE hold_cell_drc $markers"
puts "CHECK PASS hold cells: every one of $pins signal pins has an access point, 0 DRC markers"
exit 0
