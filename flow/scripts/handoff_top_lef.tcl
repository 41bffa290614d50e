# Abstract of the top for the hand-off set: the M7 obstruction of the flow's
# abstract is cut back to the space between the reserved stripes
#
# The flow's abstract blocks all of M7, reserved tracks included. The stripes
# are read from the blockages of the hand-off DEF. Each piece of the new
# obstruction keeps the layer's minimum spacing from the stripes beside it, so
# that a minimum-width wire on a stripe's outer track is legal against it.
# Usage: tclsh handoff_top_lef.tcl ABSTRACT DEF TECH_LEF OUTPUT

lassign $argv source_file def_file tech_file target_file
set layer M7

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# minimum spacing of the layer
set stream [open $tech_file]
set spacing ""
set inside 0
while {[gets $stream line] >= 0} {
  set line_words [words $line]
  if {[lindex $line_words 0] eq "LAYER" && [lindex $line_words 1] eq $layer} {
    set inside 1
  } elseif {$inside && [lindex $line_words 0] eq "END"} {
    break
  } elseif {$inside && [lindex $line_words 0] eq "SPACING" && [lindex $line_words 2] eq ";"} {
    set spacing [lindex $line_words 1]
    break
  }
}
close $stream
if {$spacing eq ""} {
  error "no spacing of $layer in $tech_file"
}

# die and stripes, in DEF units; the blockages come before the nets
set stream [open $def_file]
set scale ""
set die {}
set stripes {}
set section ""
set statement ""
while {[gets $stream line] >= 0} {
  set line_words [words $line]
  switch -- [lindex $line_words 0] {
    UNITS { set scale [lindex $line_words 3] }
    DIEAREA { set die [list [lindex $line_words 2] [lindex $line_words 3] [lindex $line_words 6] [lindex $line_words 7]] }
    BLOCKAGES { set section BLOCKAGES ; continue }
  }
  if {$section ne "BLOCKAGES"} {
    continue
  }
  if {[lindex $line_words 0] eq "END"} {
    break
  }
  append statement " $line"
  if {[string first ";" $line] < 0} {
    continue
  }
  if {[regexp {^\s*- LAYER (\S+).* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;} $statement -> name x0 y0 x1 y1]} {
    if {$name eq $layer} {
      lappend stripes [list $x0 $y0 $x1 $y1]
    }
  } elseif {[string match "*LAYER $layer *" $statement]} {
    error "unread $layer blockage in $def_file: [string trim $statement]"
  }
  set statement ""
}
close $stream
if {$scale eq "" || [llength $die] != 4} {
  error "no units or die area in $def_file"
}
if {![llength $stripes]} {
  error "no $layer blockages in $def_file"
}
lassign $die die_x0 die_y0 die_x1 die_y1
foreach stripe $stripes {
  if {[lindex $stripe 1] > $die_y0 || [lindex $stripe 3] < $die_y1} {
    error "a $layer blockage of $def_file does not cover the die's full height: $stripe"
  }
}
set stripes [lsort -integer -index 0 $stripes]

# obstruction pieces between the stripes, in microns
set gap [expr {round($spacing * $scale)}]
set pieces {}
set start $die_x0
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  if {$x0 - $gap > $start} {
    lappend pieces [list $start [expr {$x0 - $gap}]]
  }
  set start [expr {max($start, $x1 + $gap)}]
}
if {$start < $die_x1} {
  lappend pieces [list $start $die_x1]
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::scale)}]]
}

# the whole-layer rectangle of the flow's abstract is replaced
set stream [open $source_file]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set in_obstruction 0
set replaced 0
set width ""
set height ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set line_words [words $line]
  if {[lindex $line_words 0] eq "SIZE"} {
    set width [lindex $line_words 1]
    set height [lindex $line_words 3]
  }
  if {[lindex $line_words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $line_words 0] eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [lindex $line_words 0] eq "LAYER" && [lindex $line_words 1] eq $layer} {
    set next [words [lindex $lines [expr {$index + 1}]]]
    if {[lindex $next 0] ne "RECT" || [lrange $next 1 4] ne [list 0 0 $width $height]} {
      error "the $layer obstruction of $source_file is not one rectangle over the block"
    }
    if {[microns $die_x1] != [format %.3f $width] || [microns $die_y1] != [format %.3f $height]} {
      error "$source_file is $width x $height um, the DEF's die [microns $die_x1] x [microns $die_y1] um"
    }
    lappend output $line
    foreach piece $pieces {
      lassign $piece x0 x1
      lappend output [format "     RECT  %s %s %s %s ;" [microns $x0] [microns $die_y0] [microns $x1] [microns $die_y1]]
    }
    incr index
    incr replaced
    continue
  }
  lappend output $line
}
if {$replaced != 1} {
  error "expected one $layer obstruction in $source_file, found $replaced"
}

set stream [open $target_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "hand-off abstract: $layer obstruction cut into [llength $pieces] pieces around [llength $stripes] reserved stripes"
