# dpa_top outline: die and core from the partition's size

source [file join [file dirname [info script]] top_plan.tcl]

lassign [top_die] die_width die_height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::top_margin $::top_margin \
  [expr {$die_width - $::top_margin}] [expr {$die_height - $::top_margin}]]
puts "Top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
