# Scan chains ordered by clock leaf once the tree is built
#
# The chains were stitched by location after the first placement, so a link
# often joins flops on two leaves of the tree, or on a gated and a free
# branch. Such a link sees the skew between the two, and hold repair padded
# most of them. Each run of scan flops between two other scan cells (a port,
# a lockup latch, a partition) keeps its flops and its two ends, but now takes
# its flops leaf by leaf: the leaves in the order in which the old run first
# met them, and the flops of one leaf in their old order. A link then crosses
# between leaves only where the run moves on to the next leaf. New links join
# QN to SI directly, the buffers of the old links are taken out, and the
# repair after the tree buffers the new links as needed.

set block [ord::get_db_block]

proc is_link_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB|INV)} $master] && ![regexp {^(input|output)} [$inst getName]]}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the scan flop whose QN reaches a net through link cells, or ""
proc scan_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![is_link_cell $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan link through more than 16 cells at [$net getName]"
}

# the pin after a run, reached from a net through link cells: a lockup latch's
# D, a partition's scan_in, the scan_out port or its port buffer. The link
# cells on the way stay, since they may drive other loads too.
proc run_exit {net depth} {
  if {$depth > 16} {
    error "scan link through more than 16 cells at [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {([string match DLL* $master] && $pin eq "D") || [string match scan_in* $pin]} {
      return $iterm
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[regexp {^output} [$inst getName]]} {
      foreach bterm [[$out getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
    } elseif {[is_link_cell $inst]} {
      set found [run_exit [$out getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# links between scan flops, from each flop's SI back to the flop before it
set flops {}
set before [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend flops $inst
  set previous [scan_driver [[$inst findITerm SI] getNet]]
  if {$previous ne ""} {
    if {[dict exists $after $previous]} {
      error "scan flop [$previous getName] feeds two SI pins"
    }
    dict set before $inst $previous
    dict set after $previous $inst
  }
}
if {![llength $flops]} {
  error "no scan flop found"
}

set runs 0
set ordered 0
set crossings 0
set touched {}
foreach first $flops {
  if {[dict exists $before $first]} continue

  # the run from its first flop
  set run [list $first]
  while {[dict exists $after [lindex $run end]]} {
    lappend run [dict get $after [lindex $run end]]
    if {[llength $run] > [llength $flops]} {
      error "scan links form a loop at [$first getName]"
    }
  }
  set start_net [[$first findITerm SI] getNet]
  set exit [run_exit [[[lindex $run end] findITerm QN] getNet] 0]
  if {$start_net eq "NULL" || $exit eq ""} {
    error "the scan run from [$first getName] has no ends"
  }

  # leaves in the order the run first met them, each leaf's flops in run order
  set leaves [dict create]
  foreach inst $run {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $leaves]]
  incr crossings [expr {[dict size $leaves] - 1}]

  # the run again in its new order
  foreach inst $run {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend touched [[$si getNet] getName]
    }
    $si disconnect
  }
  lappend touched [[$exit getNet] getName]
  $exit disconnect
  set net $start_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit connect $net
  incr runs
  incr ordered [llength $order]
}
if {$ordered != [llength $flops]} {
  error "[expr {[llength $flops] - $ordered}] scan flops lie in no run"
}

# buffers of the old links that now drive nothing, and nets left without loads
set removed 0
while {[llength $touched]} {
  set next {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_link_cell $inst]} {
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL"} {
          lappend next [$in getName]
        }
        odb::dbInst_destroy $inst
        incr removed
      } else {
        $iterm disconnect
      }
    }
    odb::dbNet_destroy $net
  }
  set touched $next
}
puts "Scan runs ordered by clock leaf: $runs runs, $ordered flops, $crossings links between leaves, $removed link cells taken out"
