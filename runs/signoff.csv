name,figure,value
npa_part,bench_cycles,15960
npa_part,bench_lane_samples_per_cycle,1
npa_part,cell_area_um2,3799.85
npa_part,core_area_um2,9347.06
npa_part,die_area_um2,9724.98
npa_part,excepted_endpoints,8
npa_part,exceptions,5
npa_part,hold_slack_ns,0.009115
npa_part,period_ns,0.8474
npa_part,power_mw,67.9425
npa_part,setup_slack_ns,0.034714
npa_part,synth_cells,19814
npa_part,timed_endpoints,22643
npa_part,wire_length_um,164087
npa_part-a,bench_cycles,9601
npa_part-a,bench_sustained_cycles,2331
npa_part-a,bench_sustained_from_ns,2153.07
npa_part-a,bench_sustained_to_ns,4129.76
npa_part-a,cell_area_um2,3860.49
npa_part-a,core_area_um2,9347.06
npa_part-a,die_area_um2,9724.98
npa_part-a,excepted_endpoints,8
npa_part-a,exceptions,5
npa_part-a,hold_slack_ns,0.009384
npa_part-a,period_ns,0.8474
npa_part-a,power_mw,87.3962
npa_part-a,setup_slack_ns,0.038418
npa_part-a,synth_cells,19814
npa_part-a,timed_endpoints,22646
npa_part-a,wire_length_um,174117
npa_part-b,bench_cycles,9601
npa_part-b,bench_sustained_cycles,2331
npa_part-b,bench_sustained_from_ns,2153.07
npa_part-b,bench_sustained_to_ns,4129.76
npa_part-b,cell_area_um2,3860.49
npa_part-b,core_area_um2,9347.06
npa_part-b,die_area_um2,9724.98
npa_part-b,excepted_endpoints,8
npa_part-b,exceptions,5
npa_part-b,hold_slack_ns,0.009385
npa_part-b,period_ns,0.8474
npa_part-b,power_mw,87.399
npa_part-b,setup_slack_ns,0.038433
npa_part-b,synth_cells,19918
npa_part-b,timed_endpoints,22646
npa_part-b,wire_length_um,174344
npa_part_g125,bench_cycles,9601
npa_part_g125,bench_sustained_cycles,2331
npa_part_g125,bench_sustained_from_ns,2031.2
npa_part_g125,bench_sustained_to_ns,3896
npa_part_g125,cell_area_um2,3904.16
npa_part_g125,core_area_um2,9347.06
npa_part_g125,die_area_um2,9724.98
npa_part_g125,excepted_endpoints,8
npa_part_g125,exceptions,5
npa_part_g125,hold_slack_ns,0.004026
npa_part_g125,period_ns,0.8
npa_part_g125,power_mw,92.3566
npa_part_g125,setup_slack_ns,0.02827
npa_part_g125,synth_cells,20527
npa_part_g125,timed_endpoints,22646
npa_part_g125,wire_length_um,172582
npa_top,bench_cycles,15960
npa_top,bench_lane_samples_per_cycle,1
npa_top,cell_area_um2,7346.98
npa_top,core_area_um2,82373.9
npa_top,die_area_um2,82754.3
npa_top,excepted_endpoints,42
npa_top,exceptions,7
npa_top,hold_slack_ns,0.010034
npa_top,max_delays_ns,0.8474
npa_top,period_ns,0.8474
npa_top,setup_slack_ns,0.026211
npa_top,synth_cells,33228
npa_top,timed_endpoints,44115
npa_top,wire_length_um,418990
npa_top-a,bench_cycles,20066
npa_top-a,bench_lane_samples_per_cycle,1
npa_top-a,bench_sustained_from_ns,13368.3
npa_top-a,bench_sustained_to_ns,15374.7
npa_top-a,cell_area_um2,7391.8
npa_top-a,core_area_um2,82373.9
npa_top-a,die_area_um2,82754.3
npa_top-a,excepted_endpoints,42
npa_top-a,exceptions,7
npa_top-a,hold_slack_ns,0.010033
npa_top-a,max_delays_ns,0.8474
npa_top-a,period_ns,0.8474
npa_top-a,power_mw,398.008
npa_top-a,setup_slack_ns,0.020019
npa_top-a,synth_cells,33150
npa_top-a,timed_endpoints,44112
npa_top-a,wire_length_um,415949
npa_top-b,bench_cycles,20066
npa_top-b,bench_lane_samples_per_cycle,1
npa_top-b,bench_sustained_from_ns,13368.3
npa_top-b,bench_sustained_to_ns,15374.7
npa_top-b,cell_area_um2,7391.8
npa_top-b,core_area_um2,82373.9
npa_top-b,die_area_um2,82754.3
npa_top-b,excepted_endpoints,42
npa_top-b,exceptions,7
npa_top-b,hold_slack_ns,0.010033
npa_top-b,max_delays_ns,0.8474
npa_top-b,period_ns,0.8474
npa_top-b,power_mw,398.033
npa_top-b,setup_slack_ns,0.014861
npa_top-b,synth_cells,33217
npa_top-b,timed_endpoints,44112
npa_top-b,wire_length_um,416647
npa_top_g125,bench_cycles,20066
npa_top_g125,bench_lane_samples_per_cycle,1
npa_top_g125,bench_sustained_from_ns,12611.6
npa_top_g125,bench_sustained_to_ns,14504.4
npa_top_g125,cell_area_um2,7424.09
npa_top_g125,core_area_um2,82373.9
npa_top_g125,die_area_um2,82754.3
npa_top_g125,excepted_endpoints,42
npa_top_g125,exceptions,7
npa_top_g125,hold_slack_ns,0.01011
npa_top_g125,max_delays_ns,0.8
npa_top_g125,period_ns,0.8
npa_top_g125,power_mw,420.56
npa_top_g125,setup_slack_ns,0.009992
npa_top_g125,synth_cells,33435
npa_top_g125,timed_endpoints,44115
npa_top_g125,wire_length_um,420295
