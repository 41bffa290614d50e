# Clock tree settings, and the SRAM clock pins taken off the clock for the build

# Clock wires are estimated as the M5 that carries most of the tree.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on one macro tree with the partitions
# and balance it as a whole, which clocks the SRAMs well before the registers
# beside them and the partitions' registers after the top's own. The SRAM
# clock pins are taken off here and hung on the register tree once it is
# built (top_cts_post.tcl). The partitions stay on the clock as sinks whose
# insertion delay the builder reads from their timing view.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::env(REFERENCE_SRAM) $::env(STATE_SRAM)]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 5} {
  error "expected five SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "SRAM clock pins off the clock for the tree build: [llength $::sram_clock_pins]"
