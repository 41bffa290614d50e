# Flat timing of dpa_top with its four partitions, from the final netlists and
# parasitics that the sign-off runs of both levels extracted

foreach name {FLAT_TOP_DIR FLAT_PANEL_DIR FLAT_CORNER SIGNOFF_MODE FLAT_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set panel_dir $::env(FLAT_PANEL_DIR)
set report_file $::env(FLAT_REPORT)

# libraries of the corner, all three threshold voltages, macros last
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      puts "FAIL: no single $group ${vt}VT library for corner $corner"
      exit 1
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram_32x46} {
  lappend libraries $platform/$macro.lib
}

# every input must be there: a missing one is a failure, never a skip
set inputs [list $panel_dir/layout/final.v $top_dir/layout/final.v \
  $top_dir/parasitics/$corner.spef $panel_dir/parasitics/$corner.spef]
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $panel_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design dpa_top

# parasitics of the top and of each partition instance
read_spef $top_dir/parasitics/$corner.spef
set instances {u_panel0 u_panel1 u_panel2 u_panel3}
foreach instance $instances {
  read_spef -path $instance $panel_dir/parasitics/$corner.spef
}

# the top's constraints of the mode, with the clocks propagated through both levels
set ::clock_tree_built 1
source constraints/dpa_top.sdc
set_propagated_clock [all_clocks]

# registers by level
set registers(top) {}
foreach instance $instances {
  set registers($instance) {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^(u_panel[0-3])/} $name -> instance]} {
    lappend registers($instance) $register
  } else {
    lappend registers(top) $register
  }
}
foreach level [array names registers] {
  if {[llength $registers($level)] == 0} {
    puts "FAIL: no registers found in $level"
    exit 1
  }
}

# worst path of one kind, or none where no path joins the two sets
proc worst {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.1f [get_property $path slack]] $start $end]
}

set out [open $report_file w]
puts $out "# flat timing, mode $::env(SIGNOFF_MODE), corner $corner, slack in ps"
puts $out "kind\tside\tslack\tstart\tend"
set rows 0
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  foreach instance $instances {
    foreach {kind from to} [list \
        "inside $instance" $registers($instance) $registers($instance) \
        "top to $instance" $registers(top) $registers($instance) \
        "$instance to top" $registers($instance) $registers(top)] {
      lassign [worst $side $from $to] slack start end
      puts $out "$kind\t$label\t$slack\t$start\t$end"
      incr rows
    }
  }
  lassign [worst $side $registers(top) $registers(top)] slack start end
  puts $out "inside top\t$label\t$slack\t$start\t$end"
  incr rows
}

# worst of all, as sign-off would count it
set setup_worst [format %.1f [sta::worst_slack_cmd max]]
set hold_worst [format %.1f [sta::worst_slack_cmd min]]
puts $out "all\tsetup\t$setup_worst\t\t"
puts $out "all\thold\t$hold_worst\t\t"
close $out
puts "flat timing: $rows rows, worst setup $setup_worst ps, worst hold $hold_worst ps, in $report_file"
