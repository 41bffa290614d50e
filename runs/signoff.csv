name,figure,value
dpa_panel,bench_prb_cycles,12
dpa_panel,cell_area_um2,6377.88
dpa_panel,core_area_um2,17122.2
dpa_panel,die_area_um2,17711.2
dpa_panel,excepted_endpoints,0
dpa_panel,exceptions,1
dpa_panel,hold_slack_ns,0.004135
dpa_panel,logic_power_kept_mw,8.33302
dpa_panel,logic_power_mw,8.33302
dpa_panel,period_ns,0.904
dpa_panel,power_mw,32.7425
dpa_panel,setup_slack_ns,0.024829
dpa_panel,synth_cells,29217
dpa_panel,timed_endpoints,56625
dpa_panel,wire_length_um,216903
dpa_panel_eco,bench_prb_cycles,12
dpa_panel_eco,cell_area_um2,6522.51
dpa_panel_eco,core_area_um2,17122.2
dpa_panel_eco,die_area_um2,17711.2
dpa_panel_eco,excepted_endpoints,0
dpa_panel_eco,exceptions,1
dpa_panel_eco,hold_slack_ns,0.004232
dpa_panel_eco,logic_power_kept_mw,8.76816
dpa_panel_eco,logic_power_mw,8.76816
dpa_panel_eco,period_ns,0.904
dpa_panel_eco,power_mw,33.1798
dpa_panel_eco,setup_slack_ns,0.013315
dpa_panel_eco,synth_cells,29779
dpa_panel_eco,timed_endpoints,57874
dpa_panel_eco,wire_length_um,246674
dpa_top,bench_prb_cycles,12
dpa_top,cell_area_um2,6786.98
dpa_top,core_area_um2,133607
dpa_top,die_area_um2,135240
dpa_top,excepted_endpoints,0
dpa_top,exceptions,3
dpa_top,hold_slack_ns,0.006039
dpa_top,logic_power_kept_mw,13.2457
dpa_top,logic_power_mw,13.2457
dpa_top,period_ns,0.904
dpa_top,power_mw,191.612
dpa_top,setup_slack_ns,0.017335
dpa_top,synth_cells,32501
dpa_top,timed_endpoints,61466
dpa_top,wire_length_um,700250
dpa_top_eco,bench_prb_cycles,12
dpa_top_eco,cell_area_um2,6787.03
dpa_top_eco,core_area_um2,133607
dpa_top_eco,die_area_um2,135240
dpa_top_eco,excepted_endpoints,0
dpa_top_eco,exceptions,3
dpa_top_eco,hold_slack_ns,0.006039
dpa_top_eco,logic_power_kept_mw,13.2457
dpa_top_eco,logic_power_mw,13.2457
dpa_top_eco,period_ns,0.904
dpa_top_eco,power_mw,193.361
dpa_top_eco,setup_slack_ns,0.017335
dpa_top_eco,synth_cells,32501
dpa_top_eco,timed_endpoints,61466
dpa_top_eco,wire_length_um,700250
