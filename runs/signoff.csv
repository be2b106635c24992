name,figure,value
citrine_pcl,bench_latency_cycles,24
citrine_pcl,bench_lookups_per_kcycle,1000
citrine_pcl,cell_area_um2,3372.91
citrine_pcl,core_area_um2,222035
citrine_pcl,die_area_um2,222035
citrine_pcl,excepted_endpoints,0
citrine_pcl,exceptions,4
citrine_pcl,hold_slack_ns,0.01937
citrine_pcl,period_ns,0.88888
citrine_pcl,power_mw,1134.58
citrine_pcl,setup_slack_ns,0.023651
citrine_pcl,synth_cells,8904
citrine_pcl,timed_endpoints,15676
citrine_pcl,wire_length_um,428695
citrine_pcl_1200,bench_latency_cycles,24
citrine_pcl_1200,bench_lookups_per_kcycle,1000
citrine_pcl_1200,cell_area_um2,2961.72
citrine_pcl_1200,core_area_um2,222035
citrine_pcl_1200,die_area_um2,222035
citrine_pcl_1200,excepted_endpoints,0
citrine_pcl_1200,exceptions,4
citrine_pcl_1200,hold_slack_ns,0.014426
citrine_pcl_1200,period_ns,0.83333
citrine_pcl_1200,power_mw,1208.79
citrine_pcl_1200,setup_slack_ns,0.005845
citrine_pcl_1200,synth_cells,9162
citrine_pcl_1200,timed_endpoints,15676
citrine_pcl_1200,wire_length_um,494767
citrine_pcl_final,bench_latency_cycles,24
citrine_pcl_final,bench_lookups_per_kcycle,1000
citrine_pcl_final,cell_area_um2,3390.07
citrine_pcl_final,core_area_um2,222035
citrine_pcl_final,die_area_um2,222035
citrine_pcl_final,excepted_endpoints,0
citrine_pcl_final,exceptions,4
citrine_pcl_final,hold_slack_ns,0.01937
citrine_pcl_final,period_ns,0.88888
citrine_pcl_final,power_mw,1136.88
citrine_pcl_final,setup_slack_ns,0.022386
citrine_pcl_final,synth_cells,8912
citrine_pcl_final,timed_endpoints,15676
citrine_pcl_final,wire_length_um,433085
citrine_pcl_final_1200,bench_latency_cycles,24
citrine_pcl_final_1200,bench_lookups_per_kcycle,1000
citrine_pcl_final_1200,cell_area_um2,2983.17
citrine_pcl_final_1200,core_area_um2,222035
citrine_pcl_final_1200,die_area_um2,222035
citrine_pcl_final_1200,excepted_endpoints,0
citrine_pcl_final_1200,exceptions,4
citrine_pcl_final_1200,hold_slack_ns,0.014032
citrine_pcl_final_1200,period_ns,0.83333
citrine_pcl_final_1200,power_mw,1215.8
citrine_pcl_final_1200,setup_slack_ns,0.004679
citrine_pcl_final_1200,synth_cells,9289
citrine_pcl_final_1200,timed_endpoints,15676
citrine_pcl_final_1200,wire_length_um,508443
pcl_engine,bench_latency_cycles,24
pcl_engine,bench_lookups_per_kcycle,1000
pcl_engine,cell_area_um2,1790.02
pcl_engine,core_area_um2,24144.5
pcl_engine,die_area_um2,24144.5
pcl_engine,excepted_endpoints,136
pcl_engine,exceptions,3
pcl_engine,hold_slack_ns,0.01534
pcl_engine,max_delays_ns,0.73888
pcl_engine,period_ns,0.88888
pcl_engine,power_mw,139.115
pcl_engine,setup_slack_ns,0.031525
pcl_engine,synth_cells,7637
pcl_engine,timed_endpoints,14067
pcl_engine,wire_length_um,230080
pcl_engine_1200,bench_latency_cycles,24
pcl_engine_1200,bench_lookups_per_kcycle,1000
pcl_engine_1200,cell_area_um2,1808.46
pcl_engine_1200,core_area_um2,24144.5
pcl_engine_1200,die_area_um2,24144.5
pcl_engine_1200,excepted_endpoints,136
pcl_engine_1200,exceptions,3
pcl_engine_1200,hold_slack_ns,0.009353
pcl_engine_1200,max_delays_ns,0.68333
pcl_engine_1200,period_ns,0.83333
pcl_engine_1200,power_mw,148.163
pcl_engine_1200,setup_slack_ns,0.030793
pcl_engine_1200,synth_cells,7648
pcl_engine_1200,timed_endpoints,14067
pcl_engine_1200,wire_length_um,221975
pcl_engine_final,bench_latency_cycles,24
pcl_engine_final,bench_lookups_per_kcycle,1000
pcl_engine_final,cell_area_um2,1899.56
pcl_engine_final,core_area_um2,24144.5
pcl_engine_final,die_area_um2,24144.5
pcl_engine_final,excepted_endpoints,136
pcl_engine_final,exceptions,3
pcl_engine_final,hold_slack_ns,0.010013
pcl_engine_final,max_delays_ns,0.73888
pcl_engine_final,period_ns,0.88888
pcl_engine_final,power_mw,139.44
pcl_engine_final,setup_slack_ns,0.023668
pcl_engine_final,synth_cells,8559
pcl_engine_final,timed_endpoints,14391
pcl_engine_final,wire_length_um,244628
pcl_engine_final_1200,bench_latency_cycles,24
pcl_engine_final_1200,bench_lookups_per_kcycle,1000
pcl_engine_final_1200,cell_area_um2,1942.46
pcl_engine_final_1200,core_area_um2,24144.5
pcl_engine_final_1200,die_area_um2,24144.5
pcl_engine_final_1200,excepted_endpoints,0
pcl_engine_final_1200,exceptions,2
pcl_engine_final_1200,hold_slack_ns,0.010212
pcl_engine_final_1200,period_ns,0.83333
pcl_engine_final_1200,power_mw,149.089
pcl_engine_final_1200,setup_slack_ns,0.034127
pcl_engine_final_1200,synth_cells,8490
pcl_engine_final_1200,timed_endpoints,14391
pcl_engine_final_1200,wire_length_um,258653
