name,figure,value
molding_tpd,bench_frame_cycles,4370
molding_tpd,bench_lanes,2
molding_tpd,cell_area_um2,905386
molding_tpd,core_area_um2,2.67338e+06
molding_tpd,die_area_um2,2.74617e+06
molding_tpd,excepted_endpoints,516
molding_tpd,exceptions,14
molding_tpd,frame_cycles_times_lanes,8740
molding_tpd,hold_slack_ns,0.045529
molding_tpd,max_delays_ns,67.3
molding_tpd,period_ns,7.3
molding_tpd,power_mw,97.8035
molding_tpd,setup_slack_ns,1.03626
molding_tpd,synth_cells,32362
molding_tpd,timed_endpoints,34610
molding_tpd,wire_length_um,2.8544e+06
molding_tpd_175,bench_frame_cycles,4370
molding_tpd_175,bench_lanes,2
molding_tpd_175,cell_area_um2,916985
molding_tpd_175,core_area_um2,2.67338e+06
molding_tpd_175,die_area_um2,2.74617e+06
molding_tpd_175,excepted_endpoints,514
molding_tpd_175,exceptions,14
molding_tpd_175,frame_cycles_times_lanes,8740
molding_tpd_175,hold_slack_ns,0.02053
molding_tpd_175,information_mbps,130.435
molding_tpd_175,max_delays_ns,65.7
molding_tpd_175,period_ns,5.7
molding_tpd_175,power_mw,126.199
molding_tpd_175,setup_slack_ns,0.082073
molding_tpd_175,synth_cells,32428
molding_tpd_175,timed_endpoints,34657
molding_tpd_175,wire_length_um,2.85676e+06
molding_tpd_early_stop,bench_frame_cycles,4370
molding_tpd_early_stop,bench_lanes,2
molding_tpd_early_stop,bench_stop_frame_cycles,2166
molding_tpd_early_stop,cell_area_um2,909243
molding_tpd_early_stop,core_area_um2,2.67338e+06
molding_tpd_early_stop,die_area_um2,2.74617e+06
molding_tpd_early_stop,eco_changed_pct,0
molding_tpd_early_stop,excepted_endpoints,524
molding_tpd_early_stop,exceptions,14
molding_tpd_early_stop,frame_cycles_times_lanes,8740
molding_tpd_early_stop,hold_slack_ns,0.043104
molding_tpd_early_stop,max_delays_ns,67.3
molding_tpd_early_stop,period_ns,7.3
molding_tpd_early_stop,power_mw,98.2025
molding_tpd_early_stop,setup_slack_ns,1.03523
molding_tpd_early_stop,synth_cells,32574
molding_tpd_early_stop,timed_endpoints,34666
molding_tpd_early_stop,wire_length_um,2.87995e+06
molding_tpd_four_lane,bench_frame_cycles,2322
molding_tpd_four_lane,bench_lanes,4
molding_tpd_four_lane,bench_stop_frame_cycles,1142
molding_tpd_four_lane,cell_area_um2,1.35806e+06
molding_tpd_four_lane,core_area_um2,3.70451e+06
molding_tpd_four_lane,die_area_um2,3.7901e+06
molding_tpd_four_lane,excepted_endpoints,522
molding_tpd_four_lane,exceptions,14
molding_tpd_four_lane,hold_slack_ns,0.061498
molding_tpd_four_lane,information_mbps,191.675
molding_tpd_four_lane,max_delays_ns,67.3
molding_tpd_four_lane,period_ns,7.3
molding_tpd_four_lane,power_mw,103.076
molding_tpd_four_lane,setup_slack_ns,1.12627
molding_tpd_four_lane,synth_cells,60185
molding_tpd_four_lane,timed_endpoints,53781
molding_tpd_four_lane,wire_length_um,4.47237e+06
molding_tpd_four_lane_175,bench_frame_cycles,2322
molding_tpd_four_lane_175,bench_lanes,4
molding_tpd_four_lane_175,bench_stop_frame_cycles,1142
molding_tpd_four_lane_175,cell_area_um2,1.37366e+06
molding_tpd_four_lane_175,core_area_um2,3.70451e+06
molding_tpd_four_lane_175,die_area_um2,3.7901e+06
molding_tpd_four_lane_175,excepted_endpoints,522
molding_tpd_four_lane_175,exceptions,14
molding_tpd_four_lane_175,hold_slack_ns,0.05959
molding_tpd_four_lane_175,information_mbps,245.478
molding_tpd_four_lane_175,max_delays_ns,65.7
molding_tpd_four_lane_175,period_ns,5.7
molding_tpd_four_lane_175,power_mw,132.014
molding_tpd_four_lane_175,setup_slack_ns,0.443263
molding_tpd_four_lane_175,synth_cells,99991
molding_tpd_four_lane_175,timed_endpoints,53877
molding_tpd_four_lane_175,wire_length_um,4.45769e+06
molding_tpd_low_power,bench_frame_cycles,4370
molding_tpd_low_power,bench_lanes,2
molding_tpd_low_power,bench_stop_frame_cycles,2166
molding_tpd_low_power,cell_area_um2,848856
molding_tpd_low_power,core_area_um2,2.67338e+06
molding_tpd_low_power,die_area_um2,2.74617e+06
molding_tpd_low_power,excepted_endpoints,522
molding_tpd_low_power,exceptions,14
molding_tpd_low_power,frame_cycles_times_lanes,8740
molding_tpd_low_power,hold_slack_ns,0.057051
molding_tpd_low_power,max_delays_ns,67.3
molding_tpd_low_power,period_ns,7.3
molding_tpd_low_power,power_mw,78.4776
molding_tpd_low_power,setup_slack_ns,0.92328
molding_tpd_low_power,synth_cells,32702
molding_tpd_low_power,timed_endpoints,34867
molding_tpd_low_power,wire_length_um,2.88627e+06
molding_tpd_rounding,bench_frame_cycles,4370
molding_tpd_rounding,bench_lanes,2
molding_tpd_rounding,cell_area_um2,907743
molding_tpd_rounding,core_area_um2,2.67338e+06
molding_tpd_rounding,die_area_um2,2.74617e+06
molding_tpd_rounding,eco_changed_pct,0
molding_tpd_rounding,excepted_endpoints,516
molding_tpd_rounding,exceptions,14
molding_tpd_rounding,frame_cycles_times_lanes,8740
molding_tpd_rounding,hold_slack_ns,0.043954
molding_tpd_rounding,max_delays_ns,67.3
molding_tpd_rounding,period_ns,7.3
molding_tpd_rounding,power_mw,97.929
molding_tpd_rounding,setup_slack_ns,1.03569
molding_tpd_rounding,synth_cells,32581
molding_tpd_rounding,timed_endpoints,34642
molding_tpd_rounding,wire_length_um,2.86463e+06
molding_tpd_spares,bench_frame_cycles,4370
molding_tpd_spares,bench_lanes,2
molding_tpd_spares,bench_stop_frame_cycles,2166
molding_tpd_spares,cell_area_um2,931404
molding_tpd_spares,core_area_um2,2.67338e+06
molding_tpd_spares,die_area_um2,2.74617e+06
molding_tpd_spares,excepted_endpoints,520
molding_tpd_spares,exceptions,14
molding_tpd_spares,frame_cycles_times_lanes,8740
molding_tpd_spares,hold_slack_ns,0.079468
molding_tpd_spares,max_delays_ns,67.3
molding_tpd_spares,period_ns,7.3
molding_tpd_spares,power_mw,99.9991
molding_tpd_spares,setup_slack_ns,1.4327
molding_tpd_spares,synth_cells,32574
molding_tpd_spares,timed_endpoints,34844
molding_tpd_spares,wire_length_um,2.89197e+06
molding_tpd_stop_switch,bench_frame_cycles,4370
molding_tpd_stop_switch,bench_lanes,2
molding_tpd_stop_switch,bench_stop_frame_cycles,2166
molding_tpd_stop_switch,cell_area_um2,931404
molding_tpd_stop_switch,core_area_um2,2.67338e+06
molding_tpd_stop_switch,die_area_um2,2.74617e+06
molding_tpd_stop_switch,excepted_endpoints,524
molding_tpd_stop_switch,exceptions,14
molding_tpd_stop_switch,frame_cycles_times_lanes,8740
molding_tpd_stop_switch,hold_slack_ns,0.079563
molding_tpd_stop_switch,max_delays_ns,67.3
molding_tpd_stop_switch,period_ns,7.3
molding_tpd_stop_switch,power_mw,100.002
molding_tpd_stop_switch,setup_slack_ns,1.43147
molding_tpd_stop_switch,synth_cells,32702
molding_tpd_stop_switch,timed_endpoints,34858
molding_tpd_stop_switch,wire_length_um,2.89574e+06
