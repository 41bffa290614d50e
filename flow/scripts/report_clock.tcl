# Clock tree figures: insertion delay and skew at the register clock pins, the
# spread of the port registers about the mean, and the SRAM clock pins

# mean of early and late rising arrival of clk at a pin, at one corner
proc clock_pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc report_clock_tree {file} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    if {$cell ne $::env(SRAM_MASTER)} {
      lappend flops $pin
    }
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)" *] {
    lappend macros [get_pins -of_objects $sram -filter "name == clk"]
  }

  # registers right behind the input ports and right ahead of the outputs
  set port_pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en}} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set pin [clock_pin_of [get_cells -of_objects $end]]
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
      set pin [clock_pin_of [get_cells -of_objects $start]]
      if {$pin ne ""} {
        dict set port_pins [get_full_name $pin] $pin
      }
    }
  }

  set out [open $file w]
  puts $out "Clock clk: [llength $flops] register clock pins, [dict size $port_pins] of them on port paths, [llength $macros] SRAM clock pins"
  puts $out ""
  puts $out [format "%-8s %9s %9s %9s %9s %13s %13s %17s" corner min_ps mean_ps max_ps spread_ps port_below_ps port_above_ps sram_ps]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set times [lmap pin $flops {clock_pin_latency $pin $corner}]
    set times [lsearch -all -inline -not -exact $times ""]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set port_times [lmap pin [dict values $port_pins] {clock_pin_latency $pin $corner}]
    set port_times [lsearch -all -inline -not -exact $port_times ""]
    set below [expr {$mean - [tcl::mathfunc::min {*}$port_times]}]
    set above [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]
    set sram_times [lmap pin $macros {clock_pin_latency $pin $corner}]
    set sram [format "%.1f..%.1f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    puts $out [format "%-8s %9.1f %9.1f %9.1f %9.1f %13.1f %13.1f %17s" \
      $corner $low $mean $high [expr {$high - $low}] $below $above $sram]
  }

  set slew 0.0
  foreach pin $flops {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  puts $out ""
  puts $out [format "Worst clock slew at a register pin, over all corners: %.1f ps" $slew]
  puts $out ""
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $out "Corner $corner"
    foreach command [list \
      [list report_clock_skew -scenes $corner -digits 1] \
      [list report_clock_skew -hold -scenes $corner -digits 1] \
      [list report_clock_latency -scenes $corner -digits 1]] {
      with_output_to_variable text $command
      puts $out $text
    }
  }
  close $out
}
