# Clock tree figures of dpa_top per clock and corner: insertion delay and skew
# at the top's register clock pins, the spread of the port registers about the
# mean, the SRAM clock pins, and each partition's clock pin against the mean
# less the partition's own insertion delay from its timing view

# mean of early and late rising arrival of a clock at a pin, at one corner
proc top_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc top_clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# rising insertion delay of the partition at a clock slew, from the
# max_clock_tree_path table of its Liberty view
proc top_panel_insertion {lib_file slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set arc [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0} {
    error "$lib_file has no max_clock_tree_path on clk"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

proc top_stats {times} {
  set times [lsearch -all -inline -not -exact $times ""]
  if {![llength $times]} {
    return {"" "" ""}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc report_top_clocks {file} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set libs [dict create slow $::env(TOP_PANEL_SLOW_LIB) fast $::env(TOP_PANEL_FAST_LIB)]
  if {[info exists ::env(TOP_PANEL_TYPICAL_LIB)]} {
    dict set libs typical $::env(TOP_PANEL_TYPICAL_LIB)
  }
  set srams [list $::env(REFERENCE_SRAM) $::env(STATE_SRAM)]

  # register clock pins by clock: flops and latches of the top, not clock
  # gates, SRAMs or partitions
  set flops [dict create clk {} axi_clk {}]
  foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell] || $cell in $srams || $cell eq $::env(PANEL_MASTER)} {
        continue
      }
      dict lappend flops $clock $pin
    }
  }
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  set panel_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PANEL_MASTER)" *] -filter "name == clk"]

  # registers right behind the input ports and right ahead of the outputs
  set port_pins [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk s_axi_aclk scan_en test_mode}} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set pin [top_clock_pin_of [get_cells -of_objects $end]]
      if {$pin ne ""} {
        dict set port_pins [get_full_name $pin] $pin
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set pin [top_clock_pin_of [get_cells -of_objects $start]]
      if {$pin ne ""} {
        dict set port_pins [get_full_name $pin] $pin
      }
    }
  }

  set out [open $file w]
  foreach clock {clk axi_clk} {
    set ports {}
    foreach pin [dict get $flops $clock] {
      if {[dict exists $port_pins [get_full_name $pin]]} {
        lappend ports $pin
      }
    }
    puts $out "Clock $clock: [llength [dict get $flops $clock]] register clock pins, [llength $ports] of them on port paths"
    puts $out [format "%-8s %8s %8s %8s %9s %13s %13s" corner min_ps mean_ps max_ps skew_ps port_below_ps port_above_ps]
    foreach corner $corners {
      lassign [top_stats [lmap pin [dict get $flops $clock] {top_pin_latency $pin $clock $corner}]] low mean high
      lassign [top_stats [lmap pin $ports {top_pin_latency $pin $clock $corner}]] port_low port_mean port_high
      if {$port_low eq ""} {
        set port_low $mean
        set port_high $mean
      }
      puts $out [format "%-8s %8.1f %8.1f %8.1f %9.1f %13.1f %13.1f" $corner $low $mean $high \
        [expr {$high - $low}] [expr {$mean - $port_low}] [expr {$port_high - $mean}]]
      dict set means $clock $corner $mean
    }
    puts $out ""
  }

  puts $out "SRAM clock pins (clk)"
  puts $out [format "%-8s %8s %8s %8s %16s" corner min_ps mean_ps max_ps against_mean_ps]
  foreach corner $corners {
    lassign [top_stats [lmap pin $sram_pins {top_pin_latency $pin clk $corner}]] low mean high
    puts $out [format "%-8s %8.1f %8.1f %8.1f %16.1f" $corner $low $mean $high [expr {$mean - [dict get $means clk $corner]}]]
  }
  puts $out ""

  puts $out "Partition clock pins (clk): arrival at the pin, the view's insertion delay at that slew, their sum against the top's mean"
  puts $out [format "%-8s %-10s %10s %8s %12s %12s %16s" corner partition arrival_ps slew_ps insertion_ps registers_ps against_mean_ps]
  foreach corner $corners {
    foreach pin $panel_pins {
      set arrival [top_pin_latency $pin clk $corner]
      set slew [get_property $pin slew_max_rise]
      if {[dict exists $libs $corner]} {
        set insertion [top_panel_insertion [dict get $libs $corner] $slew]
      } else {
        set insertion 0.0
      }
      set registers [expr {$arrival + $insertion}]
      puts $out [format "%-8s %-10s %10.1f %8.1f %12.1f %12.1f %16.1f" $corner \
        [get_full_name [get_cells -of_objects $pin]] $arrival $slew $insertion $registers \
        [expr {$registers - [dict get $means clk $corner]}]]
    }
  }
  puts $out ""

  set slew 0.0
  foreach clock {clk axi_clk} {
    foreach pin [dict get $flops $clock] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  puts $out [format "Worst clock slew at a register pin, over the loaded corners: %.1f ps" $slew]
  close $out
}
