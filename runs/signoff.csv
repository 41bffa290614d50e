name,figure,value
dpa_panel,bench_prb_cycles,12
dpa_panel,cell_area_um2,7042.81
dpa_panel,core_area_um2,17994.6
dpa_panel,die_area_um2,18602.3
dpa_panel,excepted_endpoints,0
dpa_panel,exceptions,1
dpa_panel,hold_slack_ns,0.007547
dpa_panel,period_ns,0.904
dpa_panel,power_mw,38.7253
dpa_panel,setup_slack_ns,0.020881
dpa_panel,synth_cells,33545
dpa_panel,timed_endpoints,56511
dpa_panel,wire_length_um,217205
dpa_panel_eco,bench_prb_cycles,12
dpa_panel_eco,cell_area_um2,7179.43
dpa_panel_eco,core_area_um2,17994.6
dpa_panel_eco,die_area_um2,18602.3
dpa_panel_eco,excepted_endpoints,0
dpa_panel_eco,exceptions,1
dpa_panel_eco,hold_slack_ns,0.005531
dpa_panel_eco,period_ns,0.904
dpa_panel_eco,power_mw,39.0656
dpa_panel_eco,setup_slack_ns,0.020385
dpa_panel_eco,synth_cells,34431
dpa_panel_eco,timed_endpoints,57760
dpa_panel_eco,wire_length_um,238542
dpa_top,bench_prb_cycles,12
dpa_top,cell_area_um2,7432.71
dpa_top,core_area_um2,137660
dpa_top,die_area_um2,139311
dpa_top,excepted_endpoints,0
dpa_top,exceptions,3
dpa_top,hold_slack_ns,0.009072
dpa_top,period_ns,0.904
dpa_top,power_mw,220.711
dpa_top,setup_slack_ns,0.015164
dpa_top,synth_cells,33802
dpa_top,timed_endpoints,63801
dpa_top,wire_length_um,796201
dpa_top_eco,bench_prb_cycles,12
dpa_top_eco,cell_area_um2,7432.71
dpa_top_eco,core_area_um2,137660
dpa_top_eco,die_area_um2,139311
dpa_top_eco,excepted_endpoints,0
dpa_top_eco,exceptions,3
dpa_top_eco,hold_slack_ns,0.010353
dpa_top_eco,period_ns,0.904
dpa_top_eco,power_mw,222.073
dpa_top_eco,setup_slack_ns,0.015164
dpa_top_eco,synth_cells,33802
dpa_top_eco,timed_endpoints,63801
dpa_top_eco,wire_length_um,796201
