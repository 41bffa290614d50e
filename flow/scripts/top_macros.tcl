# dpa_top macros: partitions in a row along the south edge, SRAMs in the band

source [file join [file dirname [info script]] top_plan.tcl]

foreach place [concat [top_panel_places] [top_sram_places]] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}
