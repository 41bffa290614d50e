# Flat timing of dpa_top with its four partitions, from the final netlists and
# parasitics that the sign-off runs of both levels extracted

foreach name {FLAT_TOP_DIR FLAT_PANEL_DIR FLAT_CORNER SIGNOFF_MODE FLAT_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL flat timing: $name is not set"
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
      puts "CHECK FAIL flat timing: no single $group ${vt}VT library for corner $corner"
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
    puts "CHECK FAIL flat timing: cannot read $file"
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

# Every driver with loads must have its parasitics: a net that a file lacks
# would be timed without wires, and its paths would look better than they
# are. Drivers without loads (spare ties, unread partition outputs) have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set totals {}
set listed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set totals $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
    dict lappend listed $section $pin
  } elseif {[string trim $line] ne ""} {
    puts "CHECK FAIL flat timing: unread line of the parasitic annotation report: $line"
    exit 1
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $totals $kind]} {
    puts "CHECK FAIL flat timing: the parasitic annotation report has no count of $kind drivers"
    exit 1
  }
}
set bare {}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $listed $kind]} {
    continue
  }
  foreach name [dict get $listed $kind] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      puts "CHECK FAIL flat timing: the annotation report names $name, which the design lacks"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend bare $name
    }
  }
}
puts "parasitics: [dict get $totals unannotated] drivers without and [dict get $totals {partially unannotated}] with partial parasitics, [llength $bare] of them with loads"
if {[llength $bare] > 0} {
  puts "CHECK FAIL flat timing: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
  exit 1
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
    puts "CHECK FAIL flat timing: no registers found in $level"
    exit 1
  }
}

# worst path of one kind, or none where no path joins the two sets
proc worst {side from to} {
  set ends {}
  if {[llength $from]} {
    lappend ends -from $from
  }
  if {[llength $to]} {
    lappend ends -to $to
  }
  set paths [find_timing_paths -path_delay $side {*}$ends -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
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
set misses {}
array set worst_slack {setup inf hold inf}
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set kinds {}
  foreach instance $instances {
    lappend kinds "inside $instance" $registers($instance) $registers($instance) \
      "top to $instance" $registers(top) $registers($instance) \
      "$instance to top" $registers($instance) $registers(top)
  }
  lappend kinds "inside top" $registers(top) $registers(top)
  foreach {kind from to} $kinds {
    lassign [worst $side $from $to] slack start end
    puts $out "$kind\t$label\t$slack\t$start\t$end"
    incr rows
    if {$slack eq ""} {
      lappend misses "no $label path $kind"
      continue
    }
    if {$slack < 0} {
      lappend misses "$label $kind $slack ps ($start to $end)"
    }
    set worst_slack($label) [expr {min($worst_slack($label), $slack)}]
  }
}

# Worst of all paths, ports included, for information. The port budgets count
# from the mean clock arrival, which here takes in the partitions' registers
# too, so port paths are judged by the top's own sign-off and not here.
set setup_all [worst max {} {}]
set hold_all [worst min {} {}]
puts $out "all, ports included\tsetup\t[join $setup_all \t]"
puts $out "all, ports included\thold\t[join $hold_all \t]"
close $out

set setup_worst $worst_slack(setup)
set hold_worst $worst_slack(hold)

puts "FIGURE flat_${::env(SIGNOFF_MODE)}_${corner}_setup_ps $setup_worst"
puts "FIGURE flat_${::env(SIGNOFF_MODE)}_${corner}_hold_ps $hold_worst"
puts "FIGURE flat_${::env(SIGNOFF_MODE)}_${corner}_ports_included_setup_ps [lindex $setup_all 0]"
puts "FIGURE flat_${::env(SIGNOFF_MODE)}_${corner}_ports_included_hold_ps [lindex $hold_all 0]"
foreach miss $misses {
  puts "CHECK FAIL flat timing: $miss"
}
if {[llength $misses] == 0} {
  puts "CHECK PASS flat timing: $rows kinds of path in $report_file"
}
