name,figure,value
campbellite_chn,bench_cycles,30511
campbellite_chn,bench_cycles_per_input,32
campbellite_chn,bench_cycles_per_output,16
campbellite_chn,bench_lanes,8
campbellite_chn,cell_area_um2,544850
campbellite_chn,core_area_um2,1.7939e+06
campbellite_chn,die_area_um2,1.85482e+06
campbellite_chn,excepted_endpoints,1892
campbellite_chn,exceptions,20
campbellite_chn,hold_slack_ns,0.060001
campbellite_chn,input_interval_lanes,256
campbellite_chn,max_delays_ns,67.518
campbellite_chn,output_interval_lanes,128
campbellite_chn,period_ns,7.518
campbellite_chn,power_mw,36.5774
campbellite_chn,setup_slack_ns,0.222404
campbellite_chn,synth_cells,32452
campbellite_chn,timed_endpoints,17926
campbellite_chn,wire_length_um,1.92096e+06
campbellite_chn_sat,bench_cycles,30511
campbellite_chn_sat,bench_cycles_per_input,32
campbellite_chn_sat,bench_cycles_per_output,16
campbellite_chn_sat,bench_lanes,8
campbellite_chn_sat,cell_area_um2,548876
campbellite_chn_sat,core_area_um2,1.7939e+06
campbellite_chn_sat,die_area_um2,1.85482e+06
campbellite_chn_sat,excepted_endpoints,1898
campbellite_chn_sat,exceptions,20
campbellite_chn_sat,hold_slack_ns,0.058605
campbellite_chn_sat,input_interval_lanes,256
campbellite_chn_sat,max_delays_ns,67.518
campbellite_chn_sat,output_interval_lanes,128
campbellite_chn_sat,period_ns,7.518
campbellite_chn_sat,power_mw,36.6601
campbellite_chn_sat,setup_slack_ns,0.222948
campbellite_chn_sat,synth_cells,32627
campbellite_chn_sat,timed_endpoints,17935
campbellite_chn_sat,wire_length_um,1.94122e+06
