# Partition abstract for the top: the M6 obstruction of the partition's own
# abstract is cut back to the space between its power straps
#
# The abstract blocks all of M6, straps included, so the top's via stacks onto
# those straps would stand in an obstruction. The straps are the partition's
# power pins, so the area they cover is left to the pins.

lassign $argv source_file target_file
set stream [open $source_file]
set lines [split [read $stream] "\n"]
close $stream

# M6 rectangles of the supply pins
set straps {}
set pin ""
set use ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] ; set use "" }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && $use in {POWER GROUND} && $layer eq "M6"} {
        lappend straps [lrange $words 1 4]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
if {[llength $straps] < 2} {
  error "no M6 supply straps in $source_file"
}
set straps [lsort -real -index 1 $straps]

# the replacement: full-width bands between the straps, and the ends of each
# strap's row beyond the strap
proc m6_obstruction {straps width height} {
  set rects {}
  set floor 0.0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y0 > $floor} {
      lappend rects [list 0 $floor $width $y0]
    }
    if {$x0 > 0} {
      lappend rects [list 0 $y0 $x0 $y1]
    }
    if {$x1 < $width} {
      lappend rects [list $x1 $y0 $width $y1]
    }
    set floor [expr {max($floor, $y1)}]
  }
  if {$floor < $height} {
    lappend rects [list 0 $floor $width $height]
  }
  return $rects
}

set output {}
set in_obstruction 0
set replaced 0
set width ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "SIZE"} {
    set width [lindex $words 1]
    set height [lindex $words 3]
  }
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [lindex $words 0] eq "LAYER" && [lindex $words 1] eq "M6"} {
    lappend output $line
    # the whole-layer rectangle that follows is replaced
    set next [regexp -all -inline {\S+} [lindex $lines [expr {$index + 1}]]]
    if {[lindex $next 0] ne "RECT" || [lrange $next 1 4] ne [list 0 0 $width $height]} {
      error "the M6 obstruction of $source_file is not one rectangle over the block"
    }
    foreach rect [m6_obstruction $straps $width $height] {
      lappend output [format "     RECT  %s %s %s %s ;" {*}$rect]
    }
    incr index
    incr replaced
    continue
  }
  lappend output $line
}
if {$replaced != 1} {
  error "expected one M6 obstruction in $source_file, found $replaced"
}

set stream [open $target_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "Partition abstract: M6 obstruction cut around [llength $straps] supply straps"
