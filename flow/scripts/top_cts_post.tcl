# After the tree: SRAM clock pins onto the register tree, port budgets against
# the built tree, then timing repair and legalization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the register tree: behind the port through tree buffers and
# inverter pairs only, so that gated branches are left alone.
proc register_leaf_nets {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match *INV* $name]} {
      set flip [expr {[string match *INV* $name] ? !$inverted : $inverted}]
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[register_leaf_nets [$output getNet] $flip]
      }
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      incr registers
    }
  }
  if {$registers > 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pin, on the tree of the clock net that it had before the build (the
# loop-state SRAM sits behind the tracker's clock gate), so that it is clocked
# with the registers of that leaf, and its pin load stays off the leaf net.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name old
  set source [$block findNet $old]
  if {$source eq "NULL"} {
    error "the clock net $old of $name is gone after the tree build"
  }
  set leaves [register_leaf_nets $source 0]
  if {![llength $leaves]} {
    error "no register leaf net on the tree of $old for $name"
  }
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $driver
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on the tree of $old for $name"
  }
  set leaf_buffer [$best getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # in the channel, past the row halo on the pin side of the SRAM
  set halo [expr {round(1.5 * $dbu)}]
  if {[$sram getOrient] eq "MY"} {
    set buffer_x [expr {$x + $halo}]
  } else {
    set buffer_x [expr {$x - $halo - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s (%s) beside %s, %.1f um away" $name [$buffer getName] \
    [[$buffer getMaster] getName] [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_order.tcl]

# The port budgets count from the mean arrival at the registers, which the
# SDC reads off the built tree.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The flow times only the 904 ps functional clock, in which sign-off holds
# scan_en at 0. Shift leaves scan_en free, and sign-off times its tree there at
# 10 ns. The flow leaves it free for the hold repair of the shift paths and
# drops only its setup, so that repair does not size the enable tree of
# some 11,000 pins for a 904 ps budget that no mode uses.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_report_clock.tcl]
report_top_clocks $::env(REPORTS_DIR)/4_clock_built.txt

# The tree of clk meets the partitions' own insertion delay and so comes out
# far later than the small tree of axi_clk. The crossings between the two
# are single-cycle paths, so the AXI tree gets a chain of buffers at its root
# until its registers are clocked with the core's, at the slow corner.
proc mean_register_latency {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq $::env(PANEL_MASTER)} {
      continue
    }
    set time [top_pin_latency $pin $clock slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set axi_port [$block findBTerm s_axi_aclk]
set axi_root [$axi_port getNet]
set loads {}
foreach iterm [$axi_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "nothing on the net of s_axi_aclk"
}
set first [[lindex $loads 0] getInst]
lassign [[$first getBBox] xMin] first_x
lassign [[$first getBBox] yMin] first_y
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set target [mean_register_latency clk]
set latency [mean_register_latency axi_clk]
set stages 0
set feed $axi_root
set step 0.0
while {$latency + $step / 2 < $target && $stages < 40} {
  set buffer [odb::dbInst_create $block $chain_master "axi_clock_delay_$stages"]
  set net [odb::dbNet_create $block "axi_clock_delayed_$stages"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $buffer setLocation $first_x $first_y
  $buffer setPlacementStatus PLACED
  set feed $net
  incr stages
  estimate_parasitics -placement
  set before $latency
  set latency [mean_register_latency axi_clk]
  set step [expr {$latency - $before}]
}
puts [format "AXI clock: %d delay buffers at the root, register mean %.1f ps against %.1f ps of clk (slow)" \
  $stages $latency $target]
detailed_placement
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_top_clocks $::env(REPORTS_DIR)/4_clock_balanced.txt

# Port buffers stay. In the shorter die the setup repair took out the buffers
# of seven AXI address inputs and hung their logic on the ports.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers held: $port_buffers"

repair_design_helper
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_repair.tcl]
with_hold_cells {repair_timing_helper -hold {*}$::hold_repair_args}

# The reset inputs reach the first stage of their synchronizers through a port
# buffer alone, while the clock there comes through the whole tree, so the
# removal check misses. Hold repair leaves asynchronous pins alone; the pins
# get a chain of buffers each until removal holds with the hold margin.
set reset_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  set pin_name "[$inst getName]/RESETN"
  set added 0
  while {$added < 24} {
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack eq "" || $slack >= $::env(HOLD_SLACK_MARGIN)} break
    lassign [[$inst getBBox] xMin] x
    lassign [[$inst getBBox] yMin] y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name "reset_delay_[$inst getId]_$added" -net_name "reset_delayed_[$inst getId]_$added" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "Reset removal: %s, %d buffers, slack %s ps" $pin_name $added [get_property [get_pins $pin_name] slack_min]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_top_clocks $::env(REPORTS_DIR)/4_clock.txt
