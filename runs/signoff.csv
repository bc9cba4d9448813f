name,figure,value
molding_tpd,bench_frame_cycles,4370
molding_tpd,bench_lanes,2
molding_tpd,cell_area_um2,907216
molding_tpd,core_area_um2,2.67338e+06
molding_tpd,die_area_um2,2.74617e+06
molding_tpd,excepted_endpoints,516
molding_tpd,exceptions,14
molding_tpd,frame_cycles_times_lanes,8740
molding_tpd,hold_slack_ns,0.023568
molding_tpd,max_delays_ns,67.3
molding_tpd,period_ns,7.3
molding_tpd,power_mw,97.1799
molding_tpd,setup_slack_ns,1.2804
molding_tpd,synth_cells,32273
molding_tpd,timed_endpoints,34610
molding_tpd,wire_length_um,2.84191e+06
