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
    if {[string match BUF* $name] || [string match INV* $name]} {
      set flip [expr {[string match INV* $name] ? !$inverted : $inverted}]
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

set root [[$block findBTerm clk] getNet]
set leaves [register_leaf_nets $root 0]
if {![llength $leaves]} {
  error "no leaf net of the register clock tree found"
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pin, driven from the same net, so that it is clocked with the
# registers of that leaf. Its pin load is that of some forty registers, which
# would slow the edge at the registers if it hung on the leaf net itself.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name old
  set pin [[$block findInst $name] findITerm clk]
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
  if {[[$block findInst $name] getOrient] eq "MY"} {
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
source $::env(PANEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_repair.tcl]
with_hold_cells {repair_timing_helper -hold {*}$::hold_repair_args}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clock.tcl]
report_clock_tree $::env(REPORTS_DIR)/4_clock.txt
