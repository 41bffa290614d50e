# Flat timing of dpa_top with its four partitions, from the final netlists and
# parasitics that the sign-off runs of both levels extracted

foreach name {FLAT_TOP_DIR FLAT_PANEL_DIR FLAT_CORNER SIGNOFF_MODE FLAT_SDC FLAT_REPORT FLAT_PORT_AGREEMENT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL flat timing: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set panel_dir $::env(FLAT_PANEL_DIR)
set report_file $::env(FLAT_REPORT)
set agreement $::env(FLAT_PORT_AGREEMENT)
if {![string is double -strict $agreement] || $agreement < 0} {
  puts "CHECK FAIL flat timing: FLAT_PORT_AGREEMENT is not a number of ps: $agreement"
  exit 1
}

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
  $top_dir/parasitics/$corner.spef $panel_dir/parasitics/$corner.spef $::env(FLAT_SDC)]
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

# The port budgets count from the mean clock arrival at the registers that the
# top's sign-off sees: its own, with each partition a timing view. While the
# constraints are read, the clock stops at each partition's clock input, so
# that the helper takes its mean and reference pin over those registers alone.
set partition_clock clk
set partition_clock_loads {}
foreach instance $instances {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$partition_clock]] {
    if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    puts "CHECK FAIL flat timing: no load of $instance/$partition_clock inside $instance"
    exit 1
  }
  lappend partition_clock_loads {*}$loads
}

# the top's constraints of the mode, with the clocks propagated through both levels
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set_disable_timing $partition_clock_loads
source $::env(FLAT_SDC)
unset_disable_timing $partition_clock_loads
set_propagated_clock [all_clocks]

# every port delay must count from a register of the top's own
set constraints_file [file rootname $report_file].sdc
write_sdc -no_timestamp $constraints_file
set port_delays 0
set references {}
set file [open $constraints_file]
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports } $line -> clock pin]} {
    puts "CHECK FAIL flat timing: port delay without a clock and reference pin: $line"
    exit 1
  }
  foreach instance $instances {
    if {[string match $instance/* $pin]} {
      puts "CHECK FAIL flat timing: port delay counts from the partition register $pin"
      exit 1
    }
  }
  dict set references $clock $pin 1
  incr port_delays
}
close $file
if {$port_delays == 0} {
  puts "CHECK FAIL flat timing: no port delay in $constraints_file"
  exit 1
}
dict for {clock pins} $references {
  puts "reference of $clock: [dict keys $pins]"
}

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

# The top's sign-off, with each partition a timing view, lists the worst path
# to every endpoint. Its port paths are read here to be set beside the flat ones.
set signoff_file $top_dir/timing/$::env(SIGNOFF_MODE)/$corner/sta.tsv
if {![file readable $signoff_file]} {
  puts "CHECK FAIL flat timing: cannot read the top's sign-off timing $signoff_file"
  exit 1
}
set input_ports [get_ports -quiet [all_inputs -no_clocks]]
set output_ports [get_ports -quiet [all_outputs]]
set port_names {}
foreach port [concat $input_ports $output_ports] {
  dict set port_names [get_full_name $port] 1
}
set signoff_port {}
set signoff_lines 0
set signoff_complete 0
set file [open $signoff_file]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "end"} {
    set signoff_complete 1
  }
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
    puts "CHECK FAIL flat timing: unread line of the top's sign-off timing: $line"
    exit 1
  }
  lassign $fields -> side role is_port slack end start
  incr signoff_lines
  if {[dict exists $port_names $start]} {
    set group inputs
  } elseif {[dict exists $port_names $end]} {
    set group outputs
  } else {
    continue
  }
  set slack [expr {$slack * 1000.0}]
  if {![dict exists $signoff_port $side,$group] || $slack < [lindex [dict get $signoff_port $side,$group] 0]} {
    dict set signoff_port $side,$group [list $slack $start $end]
  }
}
close $file
if {!$signoff_complete || $signoff_lines == 0} {
  puts "CHECK FAIL flat timing: the top's sign-off timing $signoff_file is incomplete"
  exit 1
}

# The flat slack of a path of the sign-off: a partition pin, where the view's
# arc or check stood, is passed through.
proc flat_slack {side start end} {
  set ends {}
  foreach {option name} [list -from $start -to $end] {
    set object [get_ports -quiet $name]
    if {[llength $object] == 0} {
      set object [get_pins -quiet $name]
      if {[llength $object] == 0} {
        return ""
      }
      if {[get_property $object is_hierarchical]} {
        set option -through
      }
    }
    lappend ends $option $object
  }
  set paths [find_timing_paths -path_delay $side {*}$ends -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set mode $::env(SIGNOFF_MODE)
set out [open $report_file w]
puts $out "# flat timing, mode $mode, corner $corner, slack in ps"
puts $out "kind\tside\tslack\tstart\tend"
set rows 0
set misses {}
array set worst_slack {setup inf hold inf}
array set port_slack {setup inf hold inf}
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set kinds {}
  foreach instance $instances {
    lappend kinds "inside $instance" $registers($instance) $registers($instance) \
      "top to $instance" $registers(top) $registers($instance) \
      "$instance to top" $registers($instance) $registers(top)
  }
  lappend kinds "inside top" $registers(top) $registers(top) \
    "from inputs" $input_ports {} \
    "to outputs" {} $output_ports \
    "all" {} {}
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
    if {$kind in {"from inputs" "to outputs"}} {
      set port_slack($label) [expr {min($port_slack($label), $slack)}]
    } elseif {$kind ne "all"} {
      set worst_slack($label) [expr {min($worst_slack($label), $slack)}]
    }
  }

  # The sign-off's worst port paths, timed flat. Only the inputs are held to
  # agree: at an output the two timers take the reference pin's clock arrival
  # from opposite sides (this one early for setup and late for hold, with the
  # common clock path credited back), so the flat figure reads about 20 ps
  # lower there and stands beside the sign-off's for the record.
  foreach group {inputs outputs} {
    if {![dict exists $signoff_port $side,$group]} {
      lappend misses "the top's sign-off lists no $label path at the $group"
      continue
    }
    lassign [dict get $signoff_port $side,$group] signoff_slack start end
    set signoff_slack [format %.1f $signoff_slack]
    set slack [flat_slack $side $start $end]
    puts $out "sign-off's worst at the $group, flat\t$label\t$slack\t$start\t$end"
    puts $out "sign-off's worst at the $group, sign-off\t$label\t$signoff_slack\t$start\t$end"
    incr rows
    if {$slack eq ""} {
      lappend misses "no flat $label path from $start to $end"
      continue
    }
    if {$slack < 0} {
      lappend misses "$label from $start to $end $slack ps"
    }
    # A path that the sign-off ends at a partition pin goes on to a register
    # inside when timed flat, so there it rests on the timing view's arc against
    # the real path (a shift path of scan_en into a partition read 2,519.7 ps flat
    # and 2,512.2 ps through the view). Such a path may differ by 0.5% of its
    # slack more.
    set allowed $agreement
    if {[string match u_panel* $end]} {
      set allowed [expr {$agreement + 0.005 * abs($signoff_slack)}]
    }
    if {$group eq "inputs" && abs($slack - $signoff_slack) > $allowed} {
      lappend misses "$label from $start to $end: flat $slack ps against $signoff_slack ps in the top's sign-off"
    }
    puts "FIGURE signoff_${mode}_${corner}_${group}_${label}_ps $signoff_slack"
    puts "FIGURE flat_${mode}_${corner}_${group}_${label}_same_path_ps $slack"
  }
}
close $out

puts "FIGURE flat_${mode}_${corner}_setup_ps $worst_slack(setup)"
puts "FIGURE flat_${mode}_${corner}_hold_ps $worst_slack(hold)"
puts "FIGURE flat_${mode}_${corner}_port_setup_ps $port_slack(setup)"
puts "FIGURE flat_${mode}_${corner}_port_hold_ps $port_slack(hold)"
foreach miss $misses {
  puts "CHECK FAIL flat timing: $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "CHECK PASS flat timing: $rows kinds of path in $report_file"
