name,figure,value
dpa_panel,bench_prb_cycles,12
dpa_panel,cell_area_um2,7037.85
dpa_panel,core_area_um2,17994.6
dpa_panel,die_area_um2,18602.3
dpa_panel,excepted_endpoints,0
dpa_panel,exceptions,2
dpa_panel,hold_slack_ns,0.006711
dpa_panel,period_ns,0.904
dpa_panel,power_mw,38.7205
dpa_panel,setup_slack_ns,0.028735
dpa_panel,synth_cells,33545
dpa_panel,timed_endpoints,45374
dpa_panel,wire_length_um,218702
dpa_top,bench_prb_cycles,12
dpa_top,cell_area_um2,7322.67
dpa_top,core_area_um2,137660
dpa_top,die_area_um2,139311
dpa_top,excepted_endpoints,0
dpa_top,exceptions,4
dpa_top,hold_slack_ns,0.009631
dpa_top,period_ns,0.904
dpa_top,power_mw,220.355
dpa_top,setup_slack_ns,0.024503
dpa_top,synth_cells,33786
dpa_top,timed_endpoints,52134
dpa_top,wire_length_um,775540
