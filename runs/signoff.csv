name,figure,value
rxe_cluster,bench_cycles,17421
rxe_cluster,bench_long_packet_bytes_per_kcycle,290
rxe_cluster,bench_recurrence_bytes_per_kcycle,472
rxe_cluster,bench_scan_bytes_per_kcycle,3998
rxe_cluster,bench_short_packet_bytes_per_kcycle,1815
rxe_cluster,cell_area_um2,4088.74
rxe_cluster,core_area_um2,180281
rxe_cluster,die_area_um2,184134
rxe_cluster,excepted_endpoints,4245
rxe_cluster,exceptions,11
rxe_cluster,hold_slack_ns,-0.011146
rxe_cluster,max_delays_ns,11.176
rxe_cluster,period_ns,1.176
rxe_cluster,setup_slack_ns,-0.143008
rxe_cluster,synth_cells,23992
rxe_cluster,timed_endpoints,21576
rxe_cluster,wire_length_um,828733
rxe_lane,bench_cycles,17408
rxe_lane,bench_long_packet_bytes_per_kcycle,290
rxe_lane,bench_recurrence_bytes_per_kcycle,472
rxe_lane,bench_scan_bytes_per_kcycle,4000
rxe_lane,bench_short_one_bank_bytes_per_kcycle,2000
rxe_lane,bench_short_packet_bytes_per_kcycle,1925
rxe_lane,cell_area_um2,6398.42
rxe_lane,core_area_um2,20492.6
rxe_lane,die_area_um2,21140.7
rxe_lane,excepted_endpoints,48
rxe_lane,exceptions,6
rxe_lane,hold_slack_ns,0.006845
rxe_lane,multicycles,15
rxe_lane,period_ns,1.176
rxe_lane,power_mw,29.4207
rxe_lane,setup_slack_ns,0.008091
rxe_lane,synth_cells,37437
rxe_lane,timed_endpoints,40762
rxe_lane,wire_length_um,437255
