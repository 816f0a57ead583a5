name,figure,value
rv40_recon,bench_mb_cycles,672
rv40_recon,cell_area_um2,1.41886e+06
rv40_recon,core_area_um2,4.77441e+06
rv40_recon,die_area_um2,4.87153e+06
rv40_recon,excepted_endpoints,484
rv40_recon,exceptions,23
rv40_recon,hold_slack_ns,0.080692
rv40_recon,max_delays_ns,67.5
rv40_recon,period_ns,7.5
rv40_recon,power_mw,53.3842
rv40_recon,setup_slack_ns,0.155883
rv40_recon,synth_cells,55271
rv40_recon,timed_endpoints,68199
rv40_recon,wire_length_um,5.44466e+06
rv40_recon_eco,bench_mb_cycles,672
rv40_recon_eco,cell_area_um2,1.41914e+06
rv40_recon_eco,core_area_um2,4.77441e+06
rv40_recon_eco,die_area_um2,4.87153e+06
rv40_recon_eco,excepted_endpoints,484
rv40_recon_eco,exceptions,23
rv40_recon_eco,hold_slack_ns,0.080692
rv40_recon_eco,max_delays_ns,67.5
rv40_recon_eco,period_ns,7.5
rv40_recon_eco,power_mw,53.3939
rv40_recon_eco,setup_slack_ns,0.155883
rv40_recon_eco,synth_cells,55271
rv40_recon_eco,timed_endpoints,68199
rv40_recon_eco,wire_length_um,5.56433e+06
rv40_recon_trial,bench_mb_cycles,672
rv40_recon_trial,cell_area_um2,1.41914e+06
rv40_recon_trial,core_area_um2,4.77441e+06
rv40_recon_trial,die_area_um2,4.87153e+06
rv40_recon_trial,excepted_endpoints,484
rv40_recon_trial,exceptions,23
rv40_recon_trial,hold_slack_ns,0.080692
rv40_recon_trial,max_delays_ns,67.5
rv40_recon_trial,period_ns,7.5
rv40_recon_trial,power_mw,53.3938
rv40_recon_trial,setup_slack_ns,0.155884
rv40_recon_trial,synth_cells,55271
rv40_recon_trial,timed_endpoints,68199
rv40_recon_trial,wire_length_um,5.56433e+06
