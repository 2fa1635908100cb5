name,figure,value
lyssa_cabac,bench_bins_per_cycle,1.919
lyssa_cabac,cell_area_um2,619500
lyssa_cabac,core_area_um2,5.62575e+06
lyssa_cabac,die_area_um2,5.72859e+06
lyssa_cabac,excepted_endpoints,8
lyssa_cabac,exceptions,10
lyssa_cabac,hold_slack_ns,0.094494
lyssa_cabac,max_delays_ns,5
lyssa_cabac,period_ns,13.333
lyssa_cabac,power_mw,95.343
lyssa_cabac,setup_slack_ns,0.734167
lyssa_cabac,synth_cells,41566
lyssa_cabac,timed_endpoints,48348
lyssa_cabac,wire_length_um,3.88871e+06
lyssa_cabac-eco,bench_bins_per_cycle,1.919
lyssa_cabac-eco,cell_area_um2,619500
lyssa_cabac-eco,core_area_um2,5.62575e+06
lyssa_cabac-eco,die_area_um2,5.72859e+06
lyssa_cabac-eco,excepted_endpoints,8
lyssa_cabac-eco,exceptions,10
lyssa_cabac-eco,hold_slack_ns,0.094296
lyssa_cabac-eco,max_delays_ns,5
lyssa_cabac-eco,period_ns,13.333
lyssa_cabac-eco,power_mw,95.3456
lyssa_cabac-eco,setup_slack_ns,0.732998
lyssa_cabac-eco,synth_cells,41683
lyssa_cabac-eco,timed_endpoints,48351
lyssa_cabac-eco,wire_length_um,3.8896e+06
lyssa_cabac-uhd,bench_bins_per_cycle,1.919
lyssa_cabac-uhd,cell_area_um2,620984
lyssa_cabac-uhd,core_area_um2,5.62575e+06
lyssa_cabac-uhd,die_area_um2,5.72859e+06
lyssa_cabac-uhd,excepted_endpoints,8
lyssa_cabac-uhd,exceptions,10
lyssa_cabac-uhd,hold_slack_ns,0.055785
lyssa_cabac-uhd,max_delays_ns,5
lyssa_cabac-uhd,period_ns,13.333
lyssa_cabac-uhd,power_mw,95.3972
lyssa_cabac-uhd,setup_slack_ns,0.73322
lyssa_cabac-uhd,synth_cells,41591
lyssa_cabac-uhd,timed_endpoints,48400
lyssa_cabac-uhd,wire_length_um,3.90217e+06
lyssa_cabac_83mhz,bench_bins_per_cycle,1.919
lyssa_cabac_83mhz,cell_area_um2,619500
lyssa_cabac_83mhz,core_area_um2,5.62575e+06
lyssa_cabac_83mhz,die_area_um2,5.72859e+06
lyssa_cabac_83mhz,excepted_endpoints,8
lyssa_cabac_83mhz,exceptions,10
lyssa_cabac_83mhz,hold_slack_ns,0.094494
lyssa_cabac_83mhz,max_delays_ns,5
lyssa_cabac_83mhz,period_ns,12
lyssa_cabac_83mhz,power_mw,106.367
lyssa_cabac_83mhz,setup_slack_ns,0.220738
lyssa_cabac_83mhz,synth_cells,41566
lyssa_cabac_83mhz,timed_endpoints,48348
lyssa_cabac_83mhz,wire_length_um,3.88871e+06
lyssa_cabac_83mhz-eco,bench_bins_per_cycle,1.919
lyssa_cabac_83mhz-eco,cell_area_um2,619500
lyssa_cabac_83mhz-eco,core_area_um2,5.62575e+06
lyssa_cabac_83mhz-eco,die_area_um2,5.72859e+06
lyssa_cabac_83mhz-eco,excepted_endpoints,8
lyssa_cabac_83mhz-eco,exceptions,10
lyssa_cabac_83mhz-eco,hold_slack_ns,0.094296
lyssa_cabac_83mhz-eco,max_delays_ns,5
lyssa_cabac_83mhz-eco,period_ns,12
lyssa_cabac_83mhz-eco,power_mw,106.369
lyssa_cabac_83mhz-eco,setup_slack_ns,0.220798
lyssa_cabac_83mhz-eco,synth_cells,41683
lyssa_cabac_83mhz-eco,timed_endpoints,48351
lyssa_cabac_83mhz-eco,wire_length_um,3.8896e+06
lyssa_cabac_83mhz-uhd,bench_bins_per_cycle,1.919
lyssa_cabac_83mhz-uhd,cell_area_um2,620984
lyssa_cabac_83mhz-uhd,core_area_um2,5.62575e+06
lyssa_cabac_83mhz-uhd,die_area_um2,5.72859e+06
lyssa_cabac_83mhz-uhd,excepted_endpoints,8
lyssa_cabac_83mhz-uhd,exceptions,10
lyssa_cabac_83mhz-uhd,hold_slack_ns,0.055785
lyssa_cabac_83mhz-uhd,max_delays_ns,5
lyssa_cabac_83mhz-uhd,period_ns,12
lyssa_cabac_83mhz-uhd,power_mw,106.427
lyssa_cabac_83mhz-uhd,setup_slack_ns,0.220959
lyssa_cabac_83mhz-uhd,synth_cells,41591
lyssa_cabac_83mhz-uhd,timed_endpoints,48400
lyssa_cabac_83mhz-uhd,wire_length_um,3.90217e+06
lyssa_cabac_compact,bench_bins_per_cycle,1.919
lyssa_cabac_compact,cell_area_um2,610063
lyssa_cabac_compact,core_area_um2,4.09957e+06
lyssa_cabac_compact,die_area_um2,4.195e+06
lyssa_cabac_compact,excepted_endpoints,8
lyssa_cabac_compact,exceptions,10
lyssa_cabac_compact,hold_slack_ns,0.081942
lyssa_cabac_compact,max_delays_ns,5
lyssa_cabac_compact,period_ns,13.333
lyssa_cabac_compact,power_mw,96.0019
lyssa_cabac_compact,setup_slack_ns,0.635795
lyssa_cabac_compact,synth_cells,41133
lyssa_cabac_compact,timed_endpoints,48353
lyssa_cabac_compact,wire_length_um,4.01073e+06
