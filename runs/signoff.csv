name,figure,value
rv40_recon,bench_mb_cycles,672
rv40_recon,cell_area_um2,1.3453e+06
rv40_recon,core_area_um2,4.77441e+06
rv40_recon,die_area_um2,4.87153e+06
rv40_recon,excepted_endpoints,474
rv40_recon,exceptions,21
rv40_recon,hold_slack_ns,0.058823
rv40_recon,max_delays_ns,67.5
rv40_recon,period_ns,7.5
rv40_recon,power_mw,51.2696
rv40_recon,setup_slack_ns,0.248182
rv40_recon,synth_cells,55100
rv40_recon,timed_endpoints,65893
rv40_recon,wire_length_um,5.27506e+06
rv40_recon_eco,bench_mb_cycles,672
rv40_recon_eco,cell_area_um2,1.34561e+06
rv40_recon_eco,core_area_um2,4.77441e+06
rv40_recon_eco,die_area_um2,4.87153e+06
rv40_recon_eco,excepted_endpoints,474
rv40_recon_eco,exceptions,21
rv40_recon_eco,hold_slack_ns,0.058823
rv40_recon_eco,max_delays_ns,67.5
rv40_recon_eco,period_ns,7.5
rv40_recon_eco,power_mw,51.2747
rv40_recon_eco,setup_slack_ns,0.248182
rv40_recon_eco,synth_cells,55100
rv40_recon_eco,timed_endpoints,65893
rv40_recon_eco,wire_length_um,5.39513e+06
