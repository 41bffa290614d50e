# Partition port budgets against the routed top's arrivals, func mode at SS

foreach name {BUDGET_STEP BUDGET_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL port budgets: $name is not set"
    exit 1
  }
}
set step $::env(BUDGET_STEP)
set work $::env(BUDGET_DIR)
set panel_file $work/panel.tsv
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

proc fail {text} {
  puts "CHECK FAIL port budgets: $text"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    }
  }
}

# standard cells of the slow corner, all three threshold voltages
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "no single $group ${vt}VT library for SS"
    }
    lappend libraries [lindex $found 0]
  }
}

# mean of the early and late rising arrival of clk at a pin, as the budgets count it
proc clock_mean {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at [get_full_name $pin]: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Every driver with loads must have parasitics, or its wires would be timed as none.
proc check_parasitics {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set counted 0
  set bare {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        fail "the annotation report names $name, which the design lacks"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "unread line of the parasitic annotation report: $line"
    }
  }
  if {$counted != 2} {
    fail "the parasitic annotation report has $counted of its two counts"
  }
  if {[llength $bare]} {
    fail "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
  }
}

# partition step: its mean clock arrival and its budgets, for the top step
if {$step eq "panel"} {
  need {BUDGET_PANEL_NETLIST BUDGET_PANEL_SPEF BUDGET_PANEL_SDC}
  foreach library $libraries {
    read_liberty $library
  }
  read_liberty $platform/fakeram_256x64.lib
  read_verilog $::env(BUDGET_PANEL_NETLIST)
  link_design dpa_panel
  read_spef $::env(BUDGET_PANEL_SPEF)
  check_parasitics
  source $::env(BUDGET_PANEL_SDC)
  set_propagated_clock [all_clocks]

  # The port's own arrival (the driving cell of the SDC) is taken off, so that the internal
  # figure adds to the top's arrival at the partition pin. The timer gives it only at the
  # root of a capturing clock path: early on a setup path, late on a hold path.
  set registers [mean_clock_arrival clk]
  set ends {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no $side register path in the partition"
    }
    set root [[$path target_clk_path] start_path]
    if {[get_full_name [$root pin]] ne "clk"} {
      fail "the capturing clock of [get_full_name [get_property $path endpoint]] starts at [get_full_name [$root pin]]"
    }
    lappend ends [sta::time_sta_ui [$root arrival]]
  }
  set pin_arrival [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
  set internal [expr {$registers - $pin_arrival}]
  set slew [get_property [get_ports clk] slew_max_rise]
  puts [format "partition clock: registers at %.1f ps on average, the clk port at %.1f ps with a slew of %.1f ps, %.1f ps inside" \
    $registers $pin_arrival $slew $internal]
  puts [format "FIGURE panel_clock_internal_ps %.1f" $internal]

  # Budgets as the timer holds them: the -max delay of each port, from the SDC as written out
  set sdc_copy $work/panel_func.sdc
  write_sdc -digits 4 $sdc_copy
  set stream [open $sdc_copy]
  set budgets [dict create]
  set constants {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value options port]} {
      if {[string match "*-min *" $options]} {
        continue
      }
      if {![string match {*-clock \[get_clocks {clk}\]*} $options]} {
        fail "budget of $port is not against clk: $line"
      }
      dict set budgets $port [list $direction $value]
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      lappend constants $port
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      fail "unread line of the partition's constraints: $line"
    }
  }
  close $stream

  set out [open $panel_file w]
  puts $out "internal\t$internal"
  puts $out "slew\t$slew"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name in $constants} {
      continue
    }
    if {![dict exists $budgets $name]} {
      fail "port $name has no budget in func"
    }
    lassign [dict get $budgets $name] direction value
    puts $out "$name\t$direction\t$value"
  }
  close $out
  puts "budgets of [dict size $budgets] ports, held constant in func: $constants"
  puts "CHECK PASS port budgets: partition figures in $panel_file"
  exit 0
}

# top step: the outside part of every partition pin
if {$step ne "top"} {
  fail "unknown step $step"
}

need {BUDGET_TOP_NETLIST BUDGET_TOP_SPEF BUDGET_TOP_SDC BUDGET_PANEL_LIB}
if {![file readable $panel_file]} {
  fail "no partition figures in $panel_file"
}
set stream [open $panel_file]
set internal ""
set panel_slew ""
set budgets [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "internal"} {
    set internal [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "slew"} {
    set panel_slew [lindex $fields 1]
  } elseif {[llength $fields] == 3} {
    dict set budgets [lindex $fields 0] [lrange $fields 1 2]
  } else {
    fail "unread line of $panel_file: $line"
  }
}
close $stream
if {$internal eq "" || $panel_slew eq "" || [dict size $budgets] == 0} {
  fail "$panel_file lacks the internal clock arrival, its slew or the budgets"
}

# The partition's insertion delay depends on the clock slew at its pin, which differs
# between the partition's own run and the top. Its timing view gives the change: the mean
# of its earliest and latest register, interpolated in the clock tree tables of clk.
set stream [open $::env(BUDGET_PANEL_LIB)]
set view [read $stream]
close $stream
proc view_insertion {view slew} {
  set start [string first {pin("clk")} $view]
  set sum 0.0
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $view $start]
    if {$start < 0 || $at < 0
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $view -> template table]
        || ![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $view -> index]} {
      fail "the partition's timing view has no ${side}_clock_tree_path table on clk"
    }
    set index [split $index ,]
    set table [split $table ,]
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set y0 [lindex $table [expr {$i - 1}]]
    set slope [expr {([lindex $table $i] - $y0) / ([lindex $index $i] - $x0)}]
    set sum [expr {$sum + $y0 + $slope * ($slew - $x0)}]
  }
  return [expr {$sum / 2.0}]
}
set panel_insertion [view_insertion $view $panel_slew]

foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram7_256x256 fakeram_32x46} {
  read_liberty $platform/$macro.lib
}
read_liberty $::env(BUDGET_PANEL_LIB)
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design dpa_top
read_spef $::env(BUDGET_TOP_SPEF)
check_parasitics
source $::env(BUDGET_TOP_SDC)
set_propagated_clock [all_clocks]

set instances [lsort [lmap cell [get_cells -filter "ref_name == dpa_panel" *] {get_full_name $cell}]]
if {$instances ne {u_panel0 u_panel1 u_panel2 u_panel3}} {
  fail "partition instances $instances, planned u_panel0 to u_panel3"
}
set period [get_property [get_clocks clk] period]

# outside part of one path: from the launching edge to an input pin, or from an output
# pin to the capturing register's setup, both against the partition's mean arrival
proc outside {path pin direction period mean} {
  set capture [sta::time_sta_ui [$path target_clk_time]]
  if {$direction eq "input"} {
    return [expr {[sta::time_sta_ui [$path data_arrival_time]] - ($capture - $period) - $mean}]
  }

  # The partition launches at the rising edge at time zero. The required time at the pin is
  # its arrival plus the path's slack, and the setup uncertainty goes back in, because the
  # budget leaves it to the inside. A lockup latch is taken at its opening edge, as the
  # timer checks it, without time borrowing.
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq ""} {
    fail "the path through $pin does not list it"
  }
  set required [expr {$arrival + [sta::time_sta_ui [$path slack]]}]
  set margin [expr {[$path is_latch_check] ? 0.0 : [$path margin]}]
  set uncertainty [sta::time_sta_ui [expr {[$path target_clk_arrival] + [$path check_crpr] - $margin - [$path data_required_time]}]]
  return [expr {$period + $mean - $required - $uncertainty}]
}

set report [open $work/ports.tsv w]
puts $report "# outside part of each partition port, func, SS, ps"
puts $report "instance\tport\tdirection\tbudget\toutside\tstart\tend"
set worst [dict create]
set over {}
set constant 0
set unloaded 0
set unclocked {}
foreach instance $instances {
  set clock_pin [get_pins $instance/clk]
  set slew [get_property $clock_pin slew_max_rise]
  set shift [expr {[view_insertion $view $slew] - $panel_insertion}]
  set mean [expr {[clock_mean $clock_pin] + $internal + $shift}]
  puts [format "%s: clk pin at %.1f ps, slew %.1f ps (%+.1f ps inside), registers at %.1f ps on average" $instance \
    [clock_mean $clock_pin] $slew $shift $mean]

  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      continue
    }

    # A pin that the partition leaves unread, or drives from no register, has no arc in its view.
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] == 0} {
      lappend unclocked $name
      continue
    }
    if {![dict exists $budgets $port]} {
      fail "$name has no budget"
    }
    lassign [dict get $budgets $port] direction budget
    if {$direction ne [get_property $pin direction]} {
      fail "$name is an [get_property $pin direction] of the top's view, the partition budgets it as an $direction"
    }

    set outside ""
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -${edge}_through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      }
      foreach path $paths {
        set value [outside $path $name $direction $period $mean]
        if {$outside eq "" || $value > $outside} {
          set outside $value
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
        }
      }
    }
    if {$outside eq ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$direction eq "output" && ($net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                     && ![llength [get_ports -quiet -of_objects $net]])} {
        incr unloaded
        continue
      }
      fail "no timed path at $name"
    }

    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s" $instance $port $direction $budget $outside $start $end]
    set kind [expr {[string match scan_* $port] ? "scan" : "data"}]
    if {![dict exists $worst $direction,$kind] || $outside > [lindex [dict get $worst $direction,$kind] 0]} {
      dict set worst $direction,$kind [list $outside $budget $name $start $end]
    }
    if {$outside > $budget} {
      lappend over [list $outside $budget $name $start $end]
    }
  }
}
close $report

foreach direction {input output} {
  foreach kind {data scan} {
    if {![dict exists $worst $direction,$kind]} {
      fail "no $kind $direction of the partitions was timed"
    }
    lassign [dict get $worst $direction,$kind] outside budget name start end
    puts [format "worst %s %s: %s, %.1f ps of %.1f ps (%s to %s)" $kind $direction $name $outside $budget $start $end]
    puts [format "FIGURE port_budget_%s_%s_ps %.1f" $kind $direction $outside]
  }
}
puts "pins held constant in func: $constant, outputs without loads: $unloaded"
puts "pins without a clocked arc in the partition's view: [llength $unclocked] [lrange $unclocked 0 5]"
if {[llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  foreach entry [lrange $over 0 9] {
    lassign $entry outside budget name start end
    puts [format "  over: %s, %.1f ps against a budget of %.1f ps (%s to %s)" $name $outside $budget $start $end]
  }
  lassign [lindex $over 0] outside budget name
  puts [format "CHECK FAIL port budgets: %d partition pins over their budget, the worst %s at %.1f ps against a budget of %.1f ps" \
    [llength $over] $name $outside $budget]
  exit 1
} else {
  puts "CHECK PASS port budgets: every partition pin within its budget, in $work/ports.tsv"
}
