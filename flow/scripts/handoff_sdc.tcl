# Constraints of one mode (SIGNOFF_MODE) as the final netlist of a level reads
# them, for the hand-off set

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# every corner at once, so that each port budget counts from the register
# nearest the mean clock arrival at all of them
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The netlist has its clock trees, so the budgets take the propagated arrival.
set clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# A port budget that fell back to the ideal clock would count from time zero.
set referenced 0
foreach name [array names ::clock_arrival::chosen] {
  incr referenced
}
if {$referenced == 0} {
  error "no port budget took a reference pin: the clocks were not propagated"
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "hand-off SDC, mode $::env(SIGNOFF_MODE): $referenced reference pins, [llength [all_clocks]] clocks"
