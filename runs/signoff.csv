name,figure,value
dedup_bank,bench_sustained_rows_per_cycle,1.8906
dedup_bank,cell_area_um2,3866.94
dedup_bank,core_area_um2,13474.6
dedup_bank,die_area_um2,13991.1
dedup_bank,excepted_endpoints,0
dedup_bank,exceptions,4
dedup_bank,hold_slack_ns,0.00587
dedup_bank,period_ns,1.111
dedup_bank,power_mw,22.0783
dedup_bank,setup_slack_ns,0.039077
dedup_bank,synth_cells,20058
dedup_bank,timed_endpoints,21933
dedup_bank,wire_length_um,269844
