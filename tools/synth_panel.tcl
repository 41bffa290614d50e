# Synthesis script of both levels: the partition, and the top with the partition as a hardened block

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their names, stored values and duplicates, so that the
# register-level checks of sign-off pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_SOURCES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)/stages
write_hints $::env(SYNTH_STAGES)/hints

# results
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
