# Bad input of the hold cell pin access test: the FS instances of HB3xp67 in LVT take the RVT
# master, so the LVT variant is placed N only. Turning them to N in their FS rows would stop the
# test at check_placement (DPL-0004) before any verdict.
set sibling [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "HB3xp67_ASAP7_75t_L" && [$inst getOrient] eq "MX"} {
    if {![$inst swapMaster $sibling]} {
      error "cannot swap [$inst getName]"
    }
    incr swapped
  }
}
if {$swapped == 0} {
  error "no FS instance of HB3xp67_ASAP7_75t_L"
}
puts "bad input: $swapped FS instances of HB3xp67_ASAP7_75t_L swapped to HB3xp67_ASAP7_75t_R"
