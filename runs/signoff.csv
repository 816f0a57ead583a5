name,figure,value
rv40_recon,bench_mb_cycles,684
rv40_recon,cell_area_um2,1.48315e+06
rv40_recon,core_area_um2,4.87259e+06
rv40_recon,die_area_um2,4.97069e+06
rv40_recon,excepted_endpoints,28436
rv40_recon,exceptions,19
rv40_recon,hold_slack_ns,0.107808
rv40_recon,max_delays_ns,67.5
rv40_recon,period_ns,7.5
rv40_recon,power_mw,60.6772
rv40_recon,setup_slack_ns,0.253558
rv40_recon,synth_cells,63523
rv40_recon,timed_endpoints,68991
rv40_recon,wire_length_um,6.52845e+06
rv40_recon_eco,bench_mb_cycles,684
rv40_recon_eco,cell_area_um2,1.48401e+06
rv40_recon_eco,core_area_um2,4.87259e+06
rv40_recon_eco,die_area_um2,4.97069e+06
rv40_recon_eco,excepted_endpoints,28436
rv40_recon_eco,exceptions,19
rv40_recon_eco,hold_slack_ns,0.107778
rv40_recon_eco,max_delays_ns,67.5
rv40_recon_eco,period_ns,7.5
rv40_recon_eco,power_mw,60.7185
rv40_recon_eco,setup_slack_ns,0.254412
rv40_recon_eco,synth_cells,63523
rv40_recon_eco,timed_endpoints,68991
rv40_recon_eco,wire_length_um,6.64862e+06
