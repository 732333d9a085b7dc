name,figure,value
dedup_bank,cell_area_um2,3873.82
dedup_bank,core_area_um2,13474.6
dedup_bank,die_area_um2,13991.1
dedup_bank,hold_slack_ns,0.004871
dedup_bank,period_ns,1.111
dedup_bank,power_mw,22.0804
dedup_bank,setup_slack_ns,0.035688
dedup_bank,synth_cells,20056
