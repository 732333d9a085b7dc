name,figure,value
dedup_bank,bench_sustained_rows_per_cycle,1.8906
dedup_bank,cell_area_um2,3675.95
dedup_bank,core_area_um2,13474.6
dedup_bank,die_area_um2,13991.1
dedup_bank,excepted_endpoints,0
dedup_bank,exceptions,4
dedup_bank,hold_slack_ns,0.006605
dedup_bank,period_ns,1.111
dedup_bank,power_mw,21.5269
dedup_bank,setup_slack_ns,0.017
dedup_bank,synth_cells,20058
dedup_bank,timed_endpoints,21933
dedup_bank,wire_length_um,264276
dedup_bank_eco,bench_sustained_rows_per_cycle,1.8906
dedup_bank_eco,cell_area_um2,3678.55
dedup_bank_eco,changed_cells_pct,0.133863
dedup_bank_eco,core_area_um2,13474.6
dedup_bank_eco,die_area_um2,13991.1
dedup_bank_eco,excepted_endpoints,0
dedup_bank_eco,exceptions,4
dedup_bank_eco,hold_slack_ns,0.007581
dedup_bank_eco,period_ns,1.111
dedup_bank_eco,power_mw,21.587
dedup_bank_eco,setup_slack_ns,0.02308
dedup_bank_eco,synth_cells,20058
dedup_bank_eco,timed_endpoints,21933
dedup_bank_eco,wire_length_um,264304
dedup_top,bench_sustained_rows_per_cycle,1.8906
dedup_top,cell_area_um2,4998.04
dedup_top,core_area_um2,198563
dedup_top,die_area_um2,200610
dedup_top,excepted_endpoints,1320
dedup_top,exceptions,11
dedup_top,hold_slack_ns,0.004699
dedup_top,max_delays_ns,17.111
dedup_top,period_ns,1.111
dedup_top,power_mw,182.827
dedup_top,setup_slack_ns,0.031789
dedup_top,synth_cells,21014
dedup_top,timed_endpoints,29514
dedup_top,wire_length_um,830907
dedup_top_eco,bench_sustained_rows_per_cycle,1.8906
dedup_top_eco,cell_area_um2,5071.32
dedup_top_eco,changed_cells_pct,3.9014
dedup_top_eco,core_area_um2,198563
dedup_top_eco,die_area_um2,200610
dedup_top_eco,excepted_endpoints,1302
dedup_top_eco,exceptions,11
dedup_top_eco,hold_slack_ns,0.005678
dedup_top_eco,max_delays_ns,17.111
dedup_top_eco,period_ns,1.111
dedup_top_eco,power_mw,183.287
dedup_top_eco,setup_slack_ns,0.013656
dedup_top_eco,synth_cells,21029
dedup_top_eco,timed_endpoints,29510
dedup_top_eco,wire_length_um,829674
