# Clock tree settings, and the SRAM clock pins taken off the clock for the build

# Clock wires are estimated as the M5 that carries most of the tree.
set_wire_rc -clock -layer M5

# The tree builder would put the four SRAMs on a tree of their own, balanced
# apart from the registers, and clock them well before the registers around
# them. Their clock pins are taken off the clock here and hung on the register
# tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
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
if {[llength $::sram_clock_pins] != 4} {
  error "expected four SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "SRAM clock pins off the clock for the tree build: [llength $::sram_clock_pins]"
