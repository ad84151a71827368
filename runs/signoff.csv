name,figure,value
funicular_tfb,bench_cycles_per_slot,2
funicular_tfb,bench_latency_cycles,15
funicular_tfb,cell_area_um2,359157
funicular_tfb,core_area_um2,6.19016e+06
funicular_tfb,die_area_um2,6.29802e+06
funicular_tfb,excepted_endpoints,2248
funicular_tfb,exceptions,17
funicular_tfb,hold_slack_ns,0.098264
funicular_tfb,max_delays_ns,12
funicular_tfb,period_ns,13.333
funicular_tfb,power_mw,161.039
funicular_tfb,setup_slack_ns,0.052975
funicular_tfb,synth_cells,43734
funicular_tfb,throughput_mslots,37.5009
funicular_tfb,timed_endpoints,15698
funicular_tfb,wire_length_um,2.42823e+06
funicular_tfb_compact,bench_cycles_per_slot,2
funicular_tfb_compact,bench_latency_cycles,15
funicular_tfb_compact,cell_area_um2,341584
funicular_tfb_compact,core_area_um2,4.37822e+06
funicular_tfb_compact,die_area_um2,4.46901e+06
funicular_tfb_compact,excepted_endpoints,2248
funicular_tfb_compact,exceptions,17
funicular_tfb_compact,hold_slack_ns,0.09004
funicular_tfb_compact,max_delays_ns,12
funicular_tfb_compact,period_ns,13.333
funicular_tfb_compact,power_mw,156.407
funicular_tfb_compact,setup_slack_ns,0.391031
funicular_tfb_compact,synth_cells,43734
funicular_tfb_compact,throughput_mslots,37.5009
funicular_tfb_compact,timed_endpoints,15712
funicular_tfb_compact,wire_length_um,2.0353e+06
funicular_tfb_eco,bench_cycles_per_slot,2
funicular_tfb_eco,bench_latency_cycles,15
funicular_tfb_eco,cell_area_um2,360570
funicular_tfb_eco,core_area_um2,6.19016e+06
funicular_tfb_eco,die_area_um2,6.29802e+06
funicular_tfb_eco,eco_cells_disturbed,811
funicular_tfb_eco,excepted_endpoints,2248
funicular_tfb_eco,exceptions,17
funicular_tfb_eco,hold_slack_ns,0.098079
funicular_tfb_eco,max_delays_ns,12
funicular_tfb_eco,period_ns,13.333
funicular_tfb_eco,power_mw,159.685
funicular_tfb_eco,setup_slack_ns,0.061144
funicular_tfb_eco,synth_cells,43734
funicular_tfb_eco,throughput_mslots,37.5009
funicular_tfb_eco,timed_endpoints,15698
funicular_tfb_eco,wire_length_um,2.4377e+06
funicular_tfb_grade80,bench_cycles_per_slot,2
funicular_tfb_grade80,bench_latency_cycles,15
funicular_tfb_grade80,cell_area_um2,339995
funicular_tfb_grade80,core_area_um2,4.37822e+06
funicular_tfb_grade80,die_area_um2,4.46901e+06
funicular_tfb_grade80,excepted_endpoints,2248
funicular_tfb_grade80,exceptions,17
funicular_tfb_grade80,hold_slack_ns,0.084766
funicular_tfb_grade80,max_delays_ns,12
funicular_tfb_grade80,period_ns,12.5
funicular_tfb_grade80,power_mw,161.628
funicular_tfb_grade80,setup_slack_ns,0.303963
funicular_tfb_grade80,synth_cells,43734
funicular_tfb_grade80,throughput_mslots,40
funicular_tfb_grade80,timed_endpoints,15700
funicular_tfb_grade80,wire_length_um,1.94702e+06
