name,figure,value
alcor_dstx,bench_pass_latency_cycles,2
alcor_dstx,bench_underrun_blocks,0
alcor_dstx,cell_area_um2,7706.2
alcor_dstx,core_area_um2,24319.4
alcor_dstx,die_area_um2,24319.4
alcor_dstx,excepted_endpoints,3350
alcor_dstx,exceptions,36
alcor_dstx,hold_slack_ns,0.007612
alcor_dstx,max_delays_ns,7.22223
alcor_dstx,period_ns,0.88889
alcor_dstx,power_mw,37.7263
alcor_dstx,setup_slack_ns,0.109193
alcor_dstx,synth_cells,45303
alcor_dstx,timed_endpoints,50727
alcor_dstx,wire_length_um,462781
alcor_dstx_1250,bench_pass_latency_cycles,2
alcor_dstx_1250,bench_underrun_blocks,0
alcor_dstx_1250,cell_area_um2,7706.2
alcor_dstx_1250,core_area_um2,24319.4
alcor_dstx_1250,die_area_um2,24319.4
alcor_dstx_1250,excepted_endpoints,3350
alcor_dstx_1250,exceptions,36
alcor_dstx_1250,hold_slack_ns,0.007612
alcor_dstx_1250,max_delays_ns,7.13334
alcor_dstx_1250,period_ns,0.8
alcor_dstx_1250,power_mw,41.4368
alcor_dstx_1250,setup_slack_ns,0.022973
alcor_dstx_1250,synth_cells,45303
alcor_dstx_1250,timed_endpoints,50727
alcor_dstx_1250,wire_length_um,462781
alcor_dstx_narrow,aspect,1.29783
alcor_dstx_narrow,bench_pass_latency_cycles,2
alcor_dstx_narrow,bench_underrun_blocks,0
alcor_dstx_narrow,cell_area_um2,7692.98
alcor_dstx_narrow,core_area_um2,24319.9
alcor_dstx_narrow,die_area_um2,24319.9
alcor_dstx_narrow,excepted_endpoints,3350
alcor_dstx_narrow,exceptions,36
alcor_dstx_narrow,hold_slack_ns,0.004966
alcor_dstx_narrow,max_delays_ns,7.22223
alcor_dstx_narrow,period_ns,0.88889
alcor_dstx_narrow,power_mw,37.356
alcor_dstx_narrow,setup_slack_ns,0.117344
alcor_dstx_narrow,synth_cells,45303
alcor_dstx_narrow,timed_endpoints,50701
alcor_dstx_narrow,wire_length_um,466295
alcor_dstx_narrow_1250,aspect,1.29783
alcor_dstx_narrow_1250,bench_pass_latency_cycles,2
alcor_dstx_narrow_1250,bench_underrun_blocks,0
alcor_dstx_narrow_1250,cell_area_um2,7692.98
alcor_dstx_narrow_1250,core_area_um2,24319.9
alcor_dstx_narrow_1250,die_area_um2,24319.9
alcor_dstx_narrow_1250,excepted_endpoints,3350
alcor_dstx_narrow_1250,exceptions,36
alcor_dstx_narrow_1250,hold_slack_ns,0.004966
alcor_dstx_narrow_1250,max_delays_ns,7.13334
alcor_dstx_narrow_1250,period_ns,0.8
alcor_dstx_narrow_1250,power_mw,41.0193
alcor_dstx_narrow_1250,setup_slack_ns,0.031124
alcor_dstx_narrow_1250,synth_cells,45303
alcor_dstx_narrow_1250,timed_endpoints,50701
alcor_dstx_narrow_1250,wire_length_um,466295
