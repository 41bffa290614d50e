# dpa_top floorplan geometry and partition queries, used by the floorplan, pin,
# macro, grid, placement and report scripts.
# All sizes follow from the partition's outline, so a new abstract moves them all.

# Partition origins sit on a 0.432 um grid, the least common multiple of the
# 0.054 um site and the 0.048 um M5 pitch, so that the partition pins stay on
# the top's M5 tracks. SRAM origins sit on the 0.048 um M4 grid, so that their
# pins stay on the top's M4 tracks.
set ::top_site 0.054
set ::top_row 0.270
set ::top_panel_grid 0.432
set ::top_sram_grid 0.048
set ::top_margin 1.080

proc top_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc top_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# instances of a master, sorted by name (u_panel0 to u_panel3, bank 0 to 3)
proc top_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# die: four partitions and three channels between two wider ends, over a south
# strip; above them the strip of band stations and the reference SRAMs, which
# stand against the north edge of the core
proc top_die {} {
  global top_panel_grid top_row top_margin top_sram_grid
  lassign [top_master_size $::env(PANEL_MASTER)] width height
  lassign [top_master_size $::env(REFERENCE_SRAM)] sram_width sram_height
  set pitch [top_snap_up [expr {$width + $::env(PANEL_CHANNEL)}] $top_panel_grid]
  set end [top_snap_up $::env(PANEL_END) $top_panel_grid]
  set die_width [expr {2 * $end + 3 * $pitch + $width}]
  set bottom [expr {$top_margin + [top_snap_up [expr {$::env(PANEL_SOUTH) - $top_margin}] $top_row]}]
  set sram_y [top_snap_up [expr {$bottom + $height + $::env(STRIP_HEIGHT)}] $top_sram_grid]
  set core_height [top_snap_up [expr {$sram_y + $sram_height - $top_margin}] $top_row]
  set die_height [expr {$core_height + 2 * $top_margin}]
  return [list $die_width $die_height $end $pitch $bottom]
}

# {instance x y orientation} of the four partitions, west to east
proc top_panel_places {} {
  lassign [top_die] die_width die_height end pitch bottom
  set places {}
  set x $end
  foreach inst [top_instances $::env(PANEL_MASTER)] {
    lappend places [list $inst $x $bottom R0]
    set x [expr {$x + $pitch}]
  }
  if {[llength $places] != 4} {
    error "expected four $::env(PANEL_MASTER) instances, found [llength $places]"
  }
  return $places
}

# {instance x y orientation} of the reference SRAMs and the loop-state SRAM.
# Banks 0 and 1 face each other across the west pair channel, banks 2 and 3
# across the east one, and banks 1 and 2 stand back to back at the die centre,
# all against the north edge of the core.
proc top_sram_places {} {
  global top_site top_sram_grid top_margin
  lassign [top_die] die_width die_height
  set banks [top_instances $::env(REFERENCE_SRAM)]
  if {[llength $banks] != 4} {
    error "expected four $::env(REFERENCE_SRAM) instances, found [llength $banks]"
  }
  lassign [top_master_size $::env(REFERENCE_SRAM)] width height
  set channel $::env(PAIR_CHANNEL)
  set gap $::env(PAIR_BACK_GAP)
  set centre [expr {$die_width / 2.0}]
  set y [top_snap_down [expr {$die_height - $top_margin - $height}] $top_sram_grid]

  set x1 [expr {$top_margin + [top_snap_down [expr {$centre - $gap / 2.0 - $width - $top_margin}] $top_site]}]
  set x0 [expr {$x1 - $channel - $width}]
  set x2 [expr {$top_margin + [top_snap_up [expr {$centre + $gap / 2.0 - $top_margin}] $top_site]}]
  set x3 [expr {$x2 + $width + $channel}]
  set places {}
  foreach inst $banks x [list $x0 $x1 $x2 $x3] orientation {MY R0 MY R0} {
    lappend places [list $inst $x $y $orientation]
  }

  # Loop-state SRAM east of bank 3, pins towards the tracker further east, at
  # the height of the bank's centre. There it sits on the middle bump row; at
  # the top edge, 36 um above the last row, its ground drop was 2.6%.
  set state [top_instances $::env(STATE_SRAM)]
  if {[llength $state] != 1} {
    error "expected one $::env(STATE_SRAM) instance, found [llength $state]"
  }
  lassign [top_master_size $::env(STATE_SRAM)] state_width state_height
  set state_x [expr {$top_margin + [top_snap_up [expr {$x3 + $width + $::env(STATE_SRAM_GAP) - $top_margin}] $top_site]}]
  set state_y [top_snap_down [expr {$y + ($height - $state_height) / 2.0}] $top_sram_grid]
  lappend places [list [lindex $state 0] $state_x $state_y MY]
  return $places
}

# Registers reached from a partition pin: downstream from an output, upstream
# from an input, through repair buffers and at most two levels of logic. Wide
# nets (resets, enables) are not followed.
proc top_pin_registers {iterm depth {direction ""}} {
  if {$direction eq ""} {
    set direction [expr {[$iterm isOutputSignal] ? "down" : "up"}]
  }
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 2 || ($depth > 0 && [llength [$net getITerms]] > 8)} {
    return $found
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {$direction eq "down" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
    foreach next [$inst getITerms] {
      if {$direction eq "down" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend found {*}[top_pin_registers $next [expr {$depth + $step}] $direction]
      }
    }
  }
  return $found
}
