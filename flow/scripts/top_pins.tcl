# dpa_top pins: panel inputs north over their partitions, beamforming outputs
# south under them, AXI4-Lite and test on the west edge of the band

source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set ::m5_offset 0.012
set ::m5_pitch 0.048
set ::m4_offset 0.012
set ::m4_pitch 0.048

# Bus bits are listed from bit 0 up, so each bus runs west to east or north to south.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      } else {
        lappend bits [list 0 $name]
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# x span of the partition's pins whose names match a pattern, in the partition's frame
proc master_pin_span {master pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {![regexp $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
      }
    }
  }
  if {$low > $high} {
    error "no pin of [$master getName] matches $pattern"
  }
  return [list $low $high]
}

# A group of pins on the north or south edge, centred on a point and kept
# within [left, right], one pin every step tracks.
proc place_row {names layer y centre left right step} {
  global m5_offset m5_pitch
  set pitch [expr {$step * $::m5_pitch}]
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {min(max($centre - $span / 2.0, $left), $right - $span)}]
  set start [expr {$m5_offset + ceil(($start - $m5_offset) / $::m5_pitch) * $::m5_pitch}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return [list $start [expr {$x - $pitch}]]
}

# panels: inputs over the partition's ingress pins, outputs under its egress pins
set master [[ord::get_db] findMaster $::env(PANEL_MASTER)]
lassign [top_master_size $::env(PANEL_MASTER)] panel_width panel_height
lassign [master_pin_span $master {^in_}] ingress_low ingress_high
lassign [master_pin_span $master {^out_}] egress_low egress_high
set panel 0
foreach place [top_panel_places] {
  lassign $place inst x y
  set inputs [port_names [list pnl${panel}_valid pnl${panel}_last pnl${panel}_ready "pnl${panel}_data\[*\]"]]
  set span [place_row $inputs M5 $die_top [expr {$x + ($ingress_low + $ingress_high) / 2.0}] \
    $x [expr {$x + $panel_width}] $::env(PANEL_PIN_TRACKS)]
  if {$panel == 0} {
    set north_west [lindex $span 0]
  }
  set outputs [port_names [list bf${panel}_valid bf${panel}_ready "bf${panel}_tag\[*\]" "bf${panel}_data\[*\]"]]
  place_row $outputs M5 0 [expr {$x + ($egress_low + $egress_high) / 2.0}] \
    $x [expr {$x + $panel_width}] $::env(BEAMFORMER_PIN_TRACKS)
  incr panel
}

# core clock and reset just west of panel 0's inputs
set x [expr {$north_west - 4 * $::m5_pitch * $::env(PANEL_PIN_TRACKS)}]
place_pin -pin_name clk -layer M5 -location [list $x $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$x + 2 * $::m5_pitch * $::env(PANEL_PIN_TRACKS)}] $die_top] -force_to_die_boundary

# west edge: the AXI clock and port from the top of the band down, then test
set axi [port_names {s_axi_aclk s_axi_aresetn
  s_axi_awvalid s_axi_awready s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid s_axi_wready s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bvalid s_axi_bready s_axi_bresp[*]
  s_axi_arvalid s_axi_arready s_axi_araddr[*] s_axi_arprot[*]
  s_axi_rvalid s_axi_rready s_axi_rdata[*] s_axi_rresp[*]}]
set test [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
set pitch [expr {$::env(WEST_PIN_TRACKS) * $::m4_pitch}]
set y [expr {$::m4_offset + floor(($die_top - $::env(WEST_PIN_TOP) - $::m4_offset) / $::m4_pitch) * $::m4_pitch}]
foreach name [concat $axi [lrepeat 4 {}] $test] {
  if {$name ne ""} {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  set y [expr {$y - $pitch}]
}

# every port must have been placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
