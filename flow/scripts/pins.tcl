# dpa_panel pins: every group on its planned edge, west to east in data-flow order

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Bus bits are listed from bit 0 up, so each bus runs west to east.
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
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads the groups evenly between two x positions on one edge, with one
# empty pitch between neighbouring groups.
proc place_edge {groups layer y left right} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  incr count [expr {[llength $groups] - 1}]
  set pitch [expr {($right - $left) / double($count)}]
  set x [expr {$left + $pitch / 2.0}]
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $pitch}]
  }
}

# north edge
set ingress [port_names {in_valid in_last in_ready in_data[*]}]
set reference [port_names {ref_req_valid ref_req_slot[*] ref_req_symbol[*] ref_req_prb[*] ref_rsp_valid ref_rsp_hit ref_rsp_data[*]}]
set core [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}]
set coefficient [port_names {cb_valid cb_write cb_addr[*] cb_wdata[*] cb_rvalid cb_rdata[*]}]
set slot [port_names {slot_valid slot_stream[*] slot_bank slot_number[*] slot_groups[*]}]
set accumulator [port_names {acc_req_valid acc_req_ready acc_req_bank acc_req_stream[*] acc_req_group[*] acc_rsp_valid acc_rsp_data[*]}]
set edge_margin 2.0
place_edge [list $ingress $reference $core $coefficient $slot $accumulator] M5 $die_top \
  [expr {$die_left + $edge_margin}] [expr {$die_right - $edge_margin}]

# south edge, under the datapath west of the SRAM cluster
source [file join [file dirname [info script]] sram_cluster.tcl]
set sram_west $die_right
foreach place [sram_cluster] {
  set sram_west [expr {min($sram_west, [lindex $place 1])}]
}
set egress [port_names {out_valid out_ready out_tag[*] out_data[*]}]
place_edge [list $egress] M5 $die_bottom [expr {$die_left + $edge_margin}] $sram_west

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
