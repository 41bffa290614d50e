# Top scan chains, stitched by location after global placement.
# Chain k runs from scan_in[k] through the AXI flops of its share, chain k of
# u_panel0 to u_panel3, then the core flops of its share from east to west,
# to scan_out[k]. A lockup latch stands where the clock changes and in front
# of every partition.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [centre $inst] x y
  switch -- $port {
    clk { lappend core_flops [list $inst $x $y] }
    s_axi_aclk { lappend axi_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] is clocked from '$port'" }
  }
}
puts "Scan stitch: [llength $core_flops] core flops, [llength $axi_flops] AXI flops"

set clock_nets [dict create]
foreach port {clk s_axi_aclk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}

# the net that an output pin drives, made if it has none
proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A lockup latch, open while its clock is low, so that data launched on a
# rising edge reaches the next domain half a period later. It is placed at the
# pin that it feeds; placement moves it from there.
set ::latch_master [$db findMaster DLLx1_ASAP7_75t_R]
proc lockup {name net clock_net x y} {
  set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [driven_net [$latch findITerm Q] "${name}_q"]
}

# chain of scan flops from a net: returns the net at the end
proc stitch {net flops name} {
  set index 0
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [driven_net [$inst findITerm QN] "${name}_$index"]
    incr index
  }
  return $net
}

# Shares: the AXI flops by height, matched to the scan inputs on the west
# edge, and the core flops in eight horizontal bands of equal count.
proc shares {flops count} {
  set sorted [lsort -integer -index 2 $flops]
  set total [llength $sorted]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    lappend result [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $result
}
set input_heights {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  lassign [[$bterm getBBox] yMin] low
  lappend input_heights [list $k $low]
}
set by_height [lmap entry [lsort -integer -index 1 $input_heights] {lindex $entry 0}]
set axi_shares [shares $axi_flops $chain_count]
set core_shares [shares $core_flops $chain_count]

set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PANEL_MASTER)} {
    lappend panels [list [$inst getName] $inst]
  }
}
set panels [lmap entry [lsort -dictionary -index 0 $panels] {lindex $entry 1}]
if {[llength $panels] != 4} {
  error "expected four $::env(PANEL_MASTER) instances, found [llength $panels]"
}

for {set rank 0} {$rank < $chain_count} {incr rank} {
  set chain [lindex $by_height $rank]
  set latches 0

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # AXI share, west to east
  set axi [lsort -integer -index 1 [lindex $axi_shares $rank]]
  set net [stitch $net $axi "scan_chain${chain}_axi"]
  set clock [expr {[llength $axi] ? "s_axi_aclk" : "clk"}]

  # the four partitions, each behind a lockup latch
  foreach panel $panels {
    set pin [$panel findITerm "scan_in\[$chain\]"]
    set tie [$pin getNet]
    if {$tie ne "NULL"} {
      $pin disconnect
    }
    lassign [$pin getAvgXY] found x y
    set net [lockup "scan_lockup_${chain}_[$panel getName]" $net [dict get $clock_nets $clock] $x $y]
    $pin connect $net
    incr latches
    set clock clk
    set net [driven_net [$panel findITerm "scan_out\[$chain\]"] "scan_chain${chain}_[$panel getName]_out"]
  }

  # core share, east to west towards scan_out on the west edge
  set core [lsort -integer -decreasing -index 1 [lindex $core_shares $rank]]
  set net [stitch $net $core "scan_chain${chain}_core"]

  # last flop to the scan output port, in place of its tie cell
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach iterm [$old getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] shares its net with [[$iterm getInst] getName]"
      }
    }
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "Scan chain $chain: [llength $axi] AXI flops, four partitions, [llength $core] core flops, $latches lockup latches"
}
