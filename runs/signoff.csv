name,figure,value
molding_tpd,bench_frame_cycles,2322
molding_tpd,cell_area_um2,1.4758e+06
molding_tpd,core_area_um2,3.69034e+06
molding_tpd,die_area_um2,3.77577e+06
molding_tpd,excepted_endpoints,512
molding_tpd,exceptions,14
molding_tpd,hold_slack_ns,0.042812
molding_tpd,max_delays_ns,67.3
molding_tpd,period_ns,7.3
molding_tpd,power_mw,131.199
molding_tpd,setup_slack_ns,0.191241
molding_tpd,synth_cells,59470
molding_tpd,timed_endpoints,53390
molding_tpd,wire_length_um,4.13993e+06
