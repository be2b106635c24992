name,figure,value
citrine_pcl,bench_latency_cycles,24
citrine_pcl,bench_lookups_per_kcycle,1000
citrine_pcl,cell_area_um2,3347.42
citrine_pcl,core_area_um2,222035
citrine_pcl,die_area_um2,222035
citrine_pcl,excepted_endpoints,18
citrine_pcl,exceptions,9
citrine_pcl,hold_slack_ns,0.019415
citrine_pcl,max_delays_ns,2.24888
citrine_pcl,period_ns,0.88888
citrine_pcl,power_mw,1122.57
citrine_pcl,setup_slack_ns,0.039544
citrine_pcl,synth_cells,8918
citrine_pcl,timed_endpoints,15679
citrine_pcl,wire_length_um,419823
citrine_pcl_1200,bench_latency_cycles,24
citrine_pcl_1200,bench_lookups_per_kcycle,1000
citrine_pcl_1200,cell_area_um2,3675.15
citrine_pcl_1200,core_area_um2,222035
citrine_pcl_1200,die_area_um2,222035
citrine_pcl_1200,excepted_endpoints,18
citrine_pcl_1200,exceptions,9
citrine_pcl_1200,hold_slack_ns,0.011313
citrine_pcl_1200,max_delays_ns,2.19333
citrine_pcl_1200,period_ns,0.83333
citrine_pcl_1200,power_mw,1202.32
citrine_pcl_1200,setup_slack_ns,0.01405
citrine_pcl_1200,synth_cells,8948
citrine_pcl_1200,timed_endpoints,15679
citrine_pcl_1200,wire_length_um,528944
citrine_pcl_final,bench_latency_cycles,24
citrine_pcl_final,bench_lookups_per_kcycle,1000
citrine_pcl_final,cell_area_um2,3363.49
citrine_pcl_final,core_area_um2,222035
citrine_pcl_final,die_area_um2,222035
citrine_pcl_final,excepted_endpoints,18
citrine_pcl_final,exceptions,9
citrine_pcl_final,hold_slack_ns,0.019445
citrine_pcl_final,max_delays_ns,2.24888
citrine_pcl_final,period_ns,0.88888
citrine_pcl_final,power_mw,1125
citrine_pcl_final,setup_slack_ns,0.03969
citrine_pcl_final,synth_cells,8932
citrine_pcl_final,timed_endpoints,15679
citrine_pcl_final,wire_length_um,423791
citrine_pcl_final_1200,bench_latency_cycles,24
citrine_pcl_final_1200,bench_lookups_per_kcycle,1000
citrine_pcl_final_1200,cell_area_um2,3696.07
citrine_pcl_final_1200,core_area_um2,222035
citrine_pcl_final_1200,die_area_um2,222035
citrine_pcl_final_1200,excepted_endpoints,18
citrine_pcl_final_1200,exceptions,9
citrine_pcl_final_1200,hold_slack_ns,0.008779
citrine_pcl_final_1200,max_delays_ns,2.19333
citrine_pcl_final_1200,period_ns,0.83333
citrine_pcl_final_1200,power_mw,1204.71
citrine_pcl_final_1200,setup_slack_ns,0.013703
citrine_pcl_final_1200,synth_cells,9290
citrine_pcl_final_1200,timed_endpoints,15679
citrine_pcl_final_1200,wire_length_um,532675
pcl_engine,bench_latency_cycles,24
pcl_engine,bench_lookups_per_kcycle,1000
pcl_engine,cell_area_um2,1762.55
pcl_engine,core_area_um2,24144.5
pcl_engine,die_area_um2,24144.5
pcl_engine,excepted_endpoints,136
pcl_engine,exceptions,3
pcl_engine,hold_slack_ns,0.015097
pcl_engine,max_delays_ns,0.73888
pcl_engine,period_ns,0.88888
pcl_engine,power_mw,137.682
pcl_engine,setup_slack_ns,0.052837
pcl_engine,synth_cells,7696
pcl_engine,timed_endpoints,14065
pcl_engine,wire_length_um,246013
pcl_engine_1200,bench_latency_cycles,24
pcl_engine_1200,bench_lookups_per_kcycle,1000
pcl_engine_1200,cell_area_um2,1790.5
pcl_engine_1200,core_area_um2,24144.5
pcl_engine_1200,die_area_um2,24144.5
pcl_engine_1200,excepted_endpoints,136
pcl_engine_1200,exceptions,3
pcl_engine_1200,hold_slack_ns,0.010796
pcl_engine_1200,max_delays_ns,0.68333
pcl_engine_1200,period_ns,0.83333
pcl_engine_1200,power_mw,146.932
pcl_engine_1200,setup_slack_ns,0.037935
pcl_engine_1200,synth_cells,7619
pcl_engine_1200,timed_endpoints,14065
pcl_engine_1200,wire_length_um,225911
pcl_engine_final,bench_latency_cycles,24
pcl_engine_final,bench_lookups_per_kcycle,1000
pcl_engine_final,cell_area_um2,1879.95
pcl_engine_final,core_area_um2,24144.5
pcl_engine_final,die_area_um2,24144.5
pcl_engine_final,excepted_endpoints,136
pcl_engine_final,exceptions,3
pcl_engine_final,hold_slack_ns,0.009396
pcl_engine_final,max_delays_ns,0.73888
pcl_engine_final,period_ns,0.88888
pcl_engine_final,power_mw,137.951
pcl_engine_final,setup_slack_ns,0.029132
pcl_engine_final,synth_cells,8495
pcl_engine_final,timed_endpoints,14389
pcl_engine_final,wire_length_um,245722
pcl_engine_final_1200,bench_latency_cycles,24
pcl_engine_final_1200,bench_lookups_per_kcycle,1000
pcl_engine_final_1200,cell_area_um2,1901.64
pcl_engine_final_1200,core_area_um2,24144.5
pcl_engine_final_1200,die_area_um2,24144.5
pcl_engine_final_1200,excepted_endpoints,0
pcl_engine_final_1200,exceptions,2
pcl_engine_final_1200,hold_slack_ns,0.010281
pcl_engine_final_1200,period_ns,0.83333
pcl_engine_final_1200,power_mw,147.169
pcl_engine_final_1200,setup_slack_ns,0.048917
pcl_engine_final_1200,synth_cells,8425
pcl_engine_final_1200,timed_endpoints,14389
pcl_engine_final_1200,wire_length_um,248025
