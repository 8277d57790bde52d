name,figure,value
berbera_rsw,bench_output_load_pct,100
berbera_rsw,cell_area_um2,640715
berbera_rsw,core_area_um2,2.49155e+06
berbera_rsw,die_area_um2,2.56183e+06
berbera_rsw,excepted_endpoints,25532
berbera_rsw,exceptions,20
berbera_rsw,hold_slack_ns,0.109656
berbera_rsw,max_delays_ns,55
berbera_rsw,period_ns,10
berbera_rsw,power_mw,35.1494
berbera_rsw,setup_slack_ns,1.85202
berbera_rsw,synth_cells,28056
berbera_rsw,timed_endpoints,54702
berbera_rsw,wire_length_um,2.0777e+06
berbera_rsw_125,bench_output_load_pct,100
berbera_rsw_125,cell_area_um2,654750
berbera_rsw_125,core_area_um2,2.49155e+06
berbera_rsw_125,die_area_um2,2.56183e+06
berbera_rsw_125,excepted_endpoints,25564
berbera_rsw_125,exceptions,20
berbera_rsw_125,hold_slack_ns,0.069132
berbera_rsw_125,max_delays_ns,52
berbera_rsw_125,period_ns,8
berbera_rsw_125,power_mw,47.4066
berbera_rsw_125,setup_slack_ns,0.089271
berbera_rsw_125,synth_cells,28098
berbera_rsw_125,timed_endpoints,54774
berbera_rsw_125,wire_length_um,2.69893e+06
berbera_rsw_125_fix1,bench_output_load_pct,100
berbera_rsw_125_fix1,cell_area_um2,660048
berbera_rsw_125_fix1,core_area_um2,2.49155e+06
berbera_rsw_125_fix1,die_area_um2,2.56183e+06
berbera_rsw_125_fix1,excepted_endpoints,25380
berbera_rsw_125_fix1,exceptions,20
berbera_rsw_125_fix1,hold_slack_ns,0.108558
berbera_rsw_125_fix1,max_delays_ns,52
berbera_rsw_125_fix1,period_ns,8
berbera_rsw_125_fix1,power_mw,47.2555
berbera_rsw_125_fix1,setup_slack_ns,0.062064
berbera_rsw_125_fix1,synth_cells,28152
berbera_rsw_125_fix1,timed_endpoints,54396
berbera_rsw_125_fix1,wire_length_um,2.82224e+06
berbera_rsw_compact,bench_output_load_pct,100
berbera_rsw_compact,cell_area_um2,636671
berbera_rsw_compact,core_area_um2,1.94478e+06
berbera_rsw_compact,die_area_um2,2.00695e+06
berbera_rsw_compact,excepted_endpoints,27364
berbera_rsw_compact,exceptions,20
berbera_rsw_compact,hold_slack_ns,0.075207
berbera_rsw_compact,max_delays_ns,55
berbera_rsw_compact,period_ns,10
berbera_rsw_compact,power_mw,22.283
berbera_rsw_compact,setup_slack_ns,0.59368
berbera_rsw_compact,synth_cells,23073
berbera_rsw_compact,timed_endpoints,56073
berbera_rsw_compact,wire_length_um,2.6971e+06
berbera_rsw_compact_eco1,bench_output_load_pct,100
berbera_rsw_compact_eco1,cell_area_um2,636671
berbera_rsw_compact_eco1,core_area_um2,1.94478e+06
berbera_rsw_compact_eco1,die_area_um2,2.00695e+06
berbera_rsw_compact_eco1,excepted_endpoints,27364
berbera_rsw_compact_eco1,exceptions,20
berbera_rsw_compact_eco1,hold_slack_ns,0.075207
berbera_rsw_compact_eco1,max_delays_ns,55
berbera_rsw_compact_eco1,period_ns,10
berbera_rsw_compact_eco1,power_mw,22.2948
berbera_rsw_compact_eco1,setup_slack_ns,0.593957
berbera_rsw_compact_eco1,synth_cells,23091
berbera_rsw_compact_eco1,timed_endpoints,56073
berbera_rsw_compact_eco1,wire_length_um,2.7061e+06
berbera_rsw_compact_fix1,bench_output_load_pct,100
berbera_rsw_compact_fix1,cell_area_um2,634822
berbera_rsw_compact_fix1,core_area_um2,1.94478e+06
berbera_rsw_compact_fix1,die_area_um2,2.00695e+06
berbera_rsw_compact_fix1,excepted_endpoints,27044
berbera_rsw_compact_fix1,exceptions,20
berbera_rsw_compact_fix1,hold_slack_ns,0.076646
berbera_rsw_compact_fix1,max_delays_ns,55
berbera_rsw_compact_fix1,period_ns,10
berbera_rsw_compact_fix1,power_mw,22.1109
berbera_rsw_compact_fix1,setup_slack_ns,1.18782
berbera_rsw_compact_fix1,synth_cells,23166
berbera_rsw_compact_fix1,timed_endpoints,55617
berbera_rsw_compact_fix1,wire_length_um,2.59769e+06
berbera_rsw_deep,bench_output_load_pct,100
berbera_rsw_deep,cell_area_um2,662557
berbera_rsw_deep,core_area_um2,4.91562e+06
berbera_rsw_deep,die_area_um2,5.01415e+06
berbera_rsw_deep,excepted_endpoints,28736
berbera_rsw_deep,exceptions,23
berbera_rsw_deep,hold_slack_ns,0.072832
berbera_rsw_deep,max_delays_ns,55
berbera_rsw_deep,multicycles,3
berbera_rsw_deep,period_ns,10
berbera_rsw_deep,power_mw,24.2391
berbera_rsw_deep,setup_slack_ns,0.915045
berbera_rsw_deep,synth_cells,23694
berbera_rsw_deep,timed_endpoints,57078
berbera_rsw_deep,wire_length_um,3.46883e+06
berbera_rsw_deep_fix1,bench_output_load_pct,100
berbera_rsw_deep_fix1,cell_area_um2,664125
berbera_rsw_deep_fix1,core_area_um2,4.91562e+06
berbera_rsw_deep_fix1,die_area_um2,5.01415e+06
berbera_rsw_deep_fix1,excepted_endpoints,28236
berbera_rsw_deep_fix1,exceptions,23
berbera_rsw_deep_fix1,hold_slack_ns,0.073128
berbera_rsw_deep_fix1,max_delays_ns,55
berbera_rsw_deep_fix1,multicycles,3
berbera_rsw_deep_fix1,period_ns,10
berbera_rsw_deep_fix1,power_mw,24.7993
berbera_rsw_deep_fix1,setup_slack_ns,1.9343
berbera_rsw_deep_fix1,synth_cells,23788
berbera_rsw_deep_fix1,timed_endpoints,56493
berbera_rsw_deep_fix1,wire_length_um,3.24977e+06
berbera_rsw_eco1,bench_output_load_pct,100
berbera_rsw_eco1,cell_area_um2,640788
berbera_rsw_eco1,core_area_um2,2.49155e+06
berbera_rsw_eco1,die_area_um2,2.56183e+06
berbera_rsw_eco1,excepted_endpoints,25532
berbera_rsw_eco1,exceptions,20
berbera_rsw_eco1,hold_slack_ns,0.109656
berbera_rsw_eco1,max_delays_ns,55
berbera_rsw_eco1,period_ns,10
berbera_rsw_eco1,power_mw,35.1502
berbera_rsw_eco1,setup_slack_ns,1.85193
berbera_rsw_eco1,synth_cells,27999
berbera_rsw_eco1,timed_endpoints,54702
berbera_rsw_eco1,wire_length_um,2.07856e+06
berbera_rsw_fix1,bench_output_load_pct,100
berbera_rsw_fix1,cell_area_um2,646102
berbera_rsw_fix1,core_area_um2,2.49155e+06
berbera_rsw_fix1,die_area_um2,2.56183e+06
berbera_rsw_fix1,excepted_endpoints,25348
berbera_rsw_fix1,exceptions,20
berbera_rsw_fix1,hold_slack_ns,0.105529
berbera_rsw_fix1,max_delays_ns,55
berbera_rsw_fix1,period_ns,10
berbera_rsw_fix1,power_mw,37.073
berbera_rsw_fix1,setup_slack_ns,1.79304
berbera_rsw_fix1,synth_cells,28166
berbera_rsw_fix1,timed_endpoints,54324
berbera_rsw_fix1,wire_length_um,2.09509e+06
berbera_rsw_lp,bench_output_load_pct,100
berbera_rsw_lp,cell_area_um2,628358
berbera_rsw_lp,core_area_um2,2.49155e+06
berbera_rsw_lp,die_area_um2,2.56183e+06
berbera_rsw_lp,excepted_endpoints,27428
berbera_rsw_lp,exceptions,20
berbera_rsw_lp,hold_slack_ns,0.111765
berbera_rsw_lp,max_delays_ns,55
berbera_rsw_lp,period_ns,10
berbera_rsw_lp,power_mw,21.9364
berbera_rsw_lp,setup_slack_ns,1.47503
berbera_rsw_lp,synth_cells,23075
berbera_rsw_lp,timed_endpoints,56121
berbera_rsw_lp,wire_length_um,1.9644e+06
berbera_rsw_lp_fix1,bench_output_load_pct,100
berbera_rsw_lp_fix1,cell_area_um2,628980
berbera_rsw_lp_fix1,core_area_um2,2.49155e+06
berbera_rsw_lp_fix1,die_area_um2,2.56183e+06
berbera_rsw_lp_fix1,excepted_endpoints,27276
berbera_rsw_lp_fix1,exceptions,20
berbera_rsw_lp_fix1,hold_slack_ns,0.108549
berbera_rsw_lp_fix1,max_delays_ns,55
berbera_rsw_lp_fix1,period_ns,10
berbera_rsw_lp_fix1,power_mw,22.1988
berbera_rsw_lp_fix1,setup_slack_ns,1.47818
berbera_rsw_lp_fix1,synth_cells,23192
berbera_rsw_lp_fix1,timed_endpoints,55800
berbera_rsw_lp_fix1,wire_length_um,1.99801e+06
