# Spare cells, about 2% of the logic, beside the accumulator's SRAM cluster

source [file join [file dirname [info script]] sram_cluster.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set kit {INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO21x1 DFFHQNx1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]

set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr logic
  }
}
set kits [expr {max(1, round(0.02 * $logic / [llength $kit]))}]

# kit centres: alternately in the channel and along the cluster's west side
set places [sram_cluster]
set upper [[ord::get_db_block] findInst [lindex $places 0 0]]
set west [lindex $places 0 1]
set width [expr {[[$upper getMaster] getWidth] / double($dbu)}]
set height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
set channel [expr {$west + $width + $::env(SRAM_CHANNEL) / 2.0}]
set bottom [lindex $places 2 2]
set top [expr {[lindex $places 0 2] + $height}]
set step [expr {($top - $bottom) / (($kits + 1) / 2 + 1)}]
set centres {}
for {set k 0} {$k < $kits} {incr k} {
  set x [expr {$k % 2 ? $channel : $west - 4.0}]
  set y [expr {$bottom + $step * (1 + $k / 2)}]
  lappend centres [list $x $y]
}

# Inputs are tied low and the gates are dont_touch. The flops stay free and on
# the clock, because a dont_touch flop stops clock tree synthesis.
set made 0
for {set k 0} {$k < $kits} {incr k} {
  lassign [lindex $centres $k] x y
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$k"]
  set low [odb::dbNet_create $block "spare_low_$k"]
  [$tie findITerm L] connect $low
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  foreach cell $kit {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master "spare_${k}_${index}_[string tolower $cell]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    set offset [expr {($index - [llength $kit] / 2) * 0.6}]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + ($index % 2) * 0.27) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr index
    incr made
  }
}
global_connect
puts "Spare cells: $made in $kits kits beside the SRAM cluster"
