# Accumulator SRAMs: 2x2 cluster on the east side, pins facing the channel

source [file join [file dirname [info script]] sram_cluster.tcl]

foreach place [sram_cluster] {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

