# Scan chains, stitched by location after a first global placement

set block [ord::get_db_block]
set chain_count 8

log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]

# the net that an output pin drives, made if it has none
proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Each chain takes one eighth of the flops from west to east, runs south through
# the western half of its strip and back north through the eastern half, so that
# it starts and ends near the scan pins on the north edge.
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [concat $south $north]

  # scan input port to the first flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [driven_net [$inst findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }

  # last flop to the scan output port, in place of its tie cell
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set loads [lsearch -all -inline -not -regexp [lmap iterm [$old getITerms] {[[$iterm getInst] getMaster] getName}] {^TIE}]
    if {[llength $loads]} {
      error "scan_out\[$chain\] shares its net with other cells"
    }
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "Scan chain $chain: [llength $order] flops"
}
