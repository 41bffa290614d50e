name,figure,value
dpa_panel,bench_prb_cycles,12
dpa_panel,cell_area_um2,6360.74
dpa_panel,core_area_um2,17994.6
dpa_panel,die_area_um2,18602.3
dpa_panel,excepted_endpoints,0
dpa_panel,exceptions,1
dpa_panel,hold_slack_ns,0.003358
dpa_panel,logic_power_mw,8.26766
dpa_panel,period_ns,0.904
dpa_panel,power_mw,32.6769
dpa_panel,setup_slack_ns,0.026169
dpa_panel,synth_cells,29217
dpa_panel,timed_endpoints,56625
dpa_panel,wire_length_um,215489
dpa_panel_eco,bench_prb_cycles,12
dpa_panel_eco,cell_area_um2,6508.77
dpa_panel_eco,core_area_um2,17994.6
dpa_panel_eco,die_area_um2,18602.3
dpa_panel_eco,excepted_endpoints,0
dpa_panel_eco,exceptions,1
dpa_panel_eco,hold_slack_ns,0.003593
dpa_panel_eco,logic_power_mw,8.72008
dpa_panel_eco,period_ns,0.904
dpa_panel_eco,power_mw,33.1313
dpa_panel_eco,setup_slack_ns,0.014673
dpa_panel_eco,synth_cells,29779
dpa_panel_eco,timed_endpoints,57874
dpa_panel_eco,wire_length_um,249492
dpa_top,bench_prb_cycles,12
dpa_top,cell_area_um2,7027.75
dpa_top,core_area_um2,137660
dpa_top,die_area_um2,139311
dpa_top,excepted_endpoints,0
dpa_top,exceptions,3
dpa_top,hold_slack_ns,0.005256
dpa_top,logic_power_mw,13.9365
dpa_top,period_ns,0.904
dpa_top,power_mw,192.04
dpa_top,setup_slack_ns,0.032587
dpa_top,synth_cells,33800
dpa_top,timed_endpoints,63870
dpa_top,wire_length_um,775596
dpa_top_eco,bench_prb_cycles,12
dpa_top_eco,cell_area_um2,7027.75
dpa_top_eco,core_area_um2,137660
dpa_top_eco,die_area_um2,139311
dpa_top_eco,excepted_endpoints,0
dpa_top_eco,exceptions,3
dpa_top_eco,hold_slack_ns,0.005256
dpa_top_eco,logic_power_mw,13.9366
dpa_top_eco,period_ns,0.904
dpa_top_eco,power_mw,193.858
dpa_top_eco,setup_slack_ns,0.032587
dpa_top_eco,synth_cells,33800
dpa_top_eco,timed_endpoints,63870
dpa_top_eco,wire_length_um,775596
