# ECO on the frozen, routed partition: the patch from eco_patch.py is carried out
# on the database, then only new logic is placed and repaired, and the touched nets
# are routed again. Every cell of the start keeps its place and size. Without
# ECO_PATCH the script only repairs what the extracted layout still misses.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. scripts hold_repair.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_eco_apply.txt w]

proc eco_fail {text} {
  puts "ECO FAIL: $text"
  exit 1
}

proc eco_note {text} {
  puts "ECO: $text"
  puts $::report $text
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm [string map {"\\\[" "\[" "\\\]" "\]"} $pin]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# a net of the patch: new ones are made on first use, old ones must exist
proc patch_net {name state} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {$state ne "new"} {
      eco_fail "no net $name in the layout"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

# The source of a clock net through the tree's buffers and inverters: a clock
# gate's output or an input port, named as the patch names them
proc clock_root {net} {
  if {[dict exists $::clock_roots [$net getName]]} {
    return [dict get $::clock_roots [$net getName]]
  }
  set root "none"
  if {[llength [$net getBTerms]]} {
    set root "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root "out:[$driver getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
          }
        }
      }
    }
  }
  dict set ::clock_roots [$net getName] $root
  return $root
}
set clock_roots [dict create]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cells of the frozen start, listed by the first round for the later ones
set touched_nets [dict create]
set start_insts [dict create]
set start_list $::env(RESULTS_DIR)/eco_start_cells.txt
if {[file exists $start_list]} {
  set stream [open $start_list]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set start_insts $name 1
  }
  close $stream
} else {
  set stream [open $start_list w]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} {
      dict set start_insts [$inst getName] 1
      puts $stream [$inst getName]
    }
  }
  close $stream
}

# Fillers come out first, so that new cells find room next to their loads.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
global_route -start_incremental

set added {}
set removed {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  source $::env(ECO_PATCH)

  # new cells and registers
  foreach row [concat $eco_cells [lmap row $eco_registers {lrange $row 0 1}]] {
    lassign $row name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      eco_fail "no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      eco_fail "instance $name already exists"
    }
    lappend added [odb::dbInst_create $block $master $name]
  }

  # their connections
  foreach row $eco_connections {
    lassign $row name pin net_name state
    [find_iterm [find_inst $name] $pin] connect [patch_net $net_name $state]
  }
  foreach row $eco_registers {
    lassign $row name master_name pin net_name
    [find_iterm [find_inst $name] $pin] connect [patch_net $net_name new]
  }

  # changed endpoints take the new logic; what fed them may fall dead
  set dead_candidates {}
  foreach row $eco_endpoints {
    lassign $row name pin net_name state
    set iterm [find_iterm [find_inst $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched_nets [$old getName] $old
      lappend dead_candidates [$old getName]
      $iterm disconnect
    }
    $iterm connect [patch_net $net_name $state]
  }

  # Placement: each new cell goes to the mean of the placed cells it connects to,
  # over a few passes so that chains of new cells spread between their ends.
  set placed [dict create]
  set progress 1
  for {set pass 0} {$pass < 50 && $progress} {incr pass} {
    set before [dict size $placed]
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $start_insts $name] || [dict exists $placed $name]} {
            if {[[$neighbour getMaster] isBlock]} {
              set box [$other getBBox]
              set x [expr {([$box xMin] + [$box xMax]) / 2}]
              set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
              lassign [center $neighbour] x y
            }
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
    set progress [expr {$pass == 0 || [dict size $placed] > $before}]
  }
  foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
      eco_fail "[$inst getName] connects to nothing placed"
    }
  }

  # New registers: clock, scan enable and scan input from the nearest register of
  # the same clock whose output feeds the next scan input directly. The new
  # register goes into the chain right after it. A leaf of the clock tree takes
  # at most four new registers: with more, the edge at a leaf near the
  # accumulator's new registers rose to 66 ps at TT, over the 60 ps limit.
  # A register whose output starts a path with less than 50 ps of setup slack
  # is passed over, because the new scan load and its repair buffer cost about
  # 35 ps there: u_accum.d_im[0] went from +25.4 to -9.5 ps when it was taken.
  set peer_slack_min 50.0
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_insts [$inst getName]]} {
      lappend scan_flops $inst
    }
  }
  set used [dict create]
  set leaf_loads [dict create]
  foreach row $eco_registers {
    lassign $row name master_name pin net_name source
    set inst [find_inst $name]
    lassign [center $inst] x y
    set by_distance {}
    foreach peer $scan_flops {
      lassign [center $peer] px py
      lappend by_distance [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
    }
    set best ""
    foreach pair [lsort -integer -index 0 $by_distance] {
      lassign $pair distance peer
      if {[dict exists $used [$peer getName]] || [clock_root [[$peer findITerm CLK] getNet]] ne $source} {
        continue
      }
      set leaf [[[$peer findITerm CLK] getNet] getName]
      if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= 4} {
        continue
      }
      set output [get_pins -quiet "[$peer getName]/QN"]
      if {[llength $output] != 1} {
        eco_fail "no timing pin for [$peer getName]/QN"
      }
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $peer_slack_min} {
        continue
      }
      set next ""
      foreach load [[[$peer findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI" && [$load isInputSignal]} {
          set next $load
        }
      }
      if {$next ne ""} {
        set best $peer
        set best_distance $distance
        set best_next $next
        break
      }
    }
    if {$best eq ""} {
      eco_fail "no register of clock $source can take $name into its scan chain"
    }
    dict set used [$best getName] 1
    dict incr leaf_loads [[[$best findITerm CLK] getNet] getName]
    foreach pin_name {CLK SE} {
      set net [[$best findITerm $pin_name] getNet]
      [find_iterm $inst $pin_name] connect $net
      dict set touched_nets [$net getName] $net
    }
    set chain [[$best findITerm QN] getNet]
    [find_iterm $inst SI] connect $chain
    $best_next disconnect
    $best_next connect [[find_iterm $inst QN] getNet]
    dict set touched_nets [$chain getName] $chain
    eco_note "register $name: clock and scan from [$best getName], [expr {$best_distance / 1000.0}] um away"
  }

  # dead logic: cells whose outputs no longer reach a load, swept backwards
  while {[llength $dead_candidates]} {
    set net [$block findNet [lindex $dead_candidates 0]]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      if {!$loads && $driver eq ""} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master] || [[$driver getMaster] isBlock]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
        if {[llength [$out getBTerms]]} {
          set live 1
        }
        foreach load [$out getITerms] {
          if {[$load isInputSignal]} {
            set live 1
          }
        }
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set in [$iterm getNet]
      if {[$iterm isInputSignal] && $in ne "NULL"} {
        lappend inputs $in
      }
    }
    lappend removed "[$driver getName] $master"
    foreach iterm [$driver getITerms] {
      set out [$iterm getNet]
      if {[$iterm isOutputSignal] && $out ne "NULL"} {
        dict unset touched_nets [$out getName]
        $iterm disconnect
        odb::dbNet_destroy $out
      }
    }
    odb::dbInst_destroy $driver
    foreach in $inputs {
      dict set touched_nets [$in getName] $in
      lappend dead_candidates [$in getName]
    }
  }
  global_connect
  eco_note "patch: [llength $added] cells added, [llength $removed] removed"
  foreach line $removed {
    eco_note "removed $line"
  }
}

# nets of every cell that the start lacks
proc touch_new_nets {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set ::touched_nets [$net getName] $net
        }
      }
    }
  }
}
touch_new_nets

# Repair touches new logic only: every cell of the start is held at its size and
# locked in its place until the new ones are legalised, and only nets that the
# patch touched can take buffers.
set locked {}
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_insts {}
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# New nets have no parasitics until the next round reads the extracted layout.
# The top times the patched partition again through its timing view, where a
# partition at +13.0 ps of setup missed the minimum period of its clock pin by
# 4.8 ps at SS, so setup is repaired to ECO_SETUP_MARGIN here.
# Slew is repaired to 90% of the 320 ps limit, before and after the setup
# repair: the setup repair left 27 pins of new cells at up to 331 ps.
set_max_transition [expr {0.9 * 320}] [current_design]
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_design -verbose

# Hold may also be repaired on the data net of a frozen endpoint under the
# margin, since a new load or a rerouted neighbour can take a few ps off a
# frozen path. Other held nets stay as they are: the repair would otherwise pad
# hundreds of frozen paths that meet hold narrowly.
set hold_nets 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  set net [get_nets -quiet -of_objects [get_property $path endpoint]]
  if {[llength $net]} {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net isDoNotTouch] && [lsearch -exact $held_nets $db_net] >= 0} {
      $db_net setDoNotTouch 0
      incr hold_nets
    }
  }
}
eco_note "$hold_nets frozen nets opened for hold repair"
with_hold_cells {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_repair_args -verbose}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# New cells get two sites of padding on each side, since the patch brings a
# thousand cells with many pins near the accumulator's registers, and packed
# there they left the router more nets than tracks.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] && ![string match FILLER* $name]} {
    lappend new_cells $name
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
}
check_placement -verbose

# Nets with new or moved pins are routed again from scratch.
touch_new_nets
set new_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr new_insts
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
eco_note "[expr {$new_insts}] cells not in the start, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  eco_fail "the router left $markers violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
