name,figure,value
lyssa_cabac,bench_bins_per_cycle,1.919
lyssa_cabac,cell_area_um2,614293
lyssa_cabac,core_area_um2,5.62575e+06
lyssa_cabac,die_area_um2,5.72859e+06
lyssa_cabac,excepted_endpoints,8
lyssa_cabac,exceptions,10
lyssa_cabac,hold_slack_ns,0.066857
lyssa_cabac,max_delays_ns,5
lyssa_cabac,period_ns,13.333
lyssa_cabac,power_mw,108.073
lyssa_cabac,setup_slack_ns,0.72241
lyssa_cabac,synth_cells,41649
lyssa_cabac,timed_endpoints,55805
lyssa_cabac,wire_length_um,3.38397e+06
