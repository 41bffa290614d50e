# Routed top with its extraction at every corner and the constraints read
# afresh. The saved SDC keeps the port budgets' reference register as it was
# chosen after the tree was built; the routed tree puts the mean arrival
# elsewhere, and sign-off chooses again on the routed layout.

proc load_routed_top {odb spef} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  # only the functional clock is timed here, in which sign-off holds scan_en at
  # 0; its setup is dropped as after the tree
  set_false_path -setup -from [get_ports scan_en]
}
