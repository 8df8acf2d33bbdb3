name,figure,value
alcor_dstx,bench_pass_latency_cycles,2
alcor_dstx,bench_underrun_blocks,0
alcor_dstx,cell_area_um2,7449.77
alcor_dstx,core_area_um2,24319.4
alcor_dstx,die_area_um2,24319.4
alcor_dstx,excepted_endpoints,3158
alcor_dstx,exceptions,36
alcor_dstx,hold_slack_ns,0.007722
alcor_dstx,max_delays_ns,7.22223
alcor_dstx,period_ns,0.88889
alcor_dstx,power_mw,48.359
alcor_dstx,setup_slack_ns,0.108514
alcor_dstx,synth_cells,44521
alcor_dstx,timed_endpoints,49604
alcor_dstx,wire_length_um,433774
alcor_dstx_eco,bench_pass_latency_cycles,2
alcor_dstx_eco,bench_underrun_blocks,0
alcor_dstx_eco,cell_area_um2,7547.15
alcor_dstx_eco,core_area_um2,24319.4
alcor_dstx_eco,die_area_um2,24319.4
alcor_dstx_eco,excepted_endpoints,3338
alcor_dstx_eco,exceptions,36
alcor_dstx_eco,hold_slack_ns,0.005721
alcor_dstx_eco,max_delays_ns,7.22223
alcor_dstx_eco,period_ns,0.88889
alcor_dstx_eco,power_mw,48.6293
alcor_dstx_eco,setup_slack_ns,0.108868
alcor_dstx_eco,synth_cells,45115
alcor_dstx_eco,timed_endpoints,50283
alcor_dstx_eco,wire_length_um,445001
alcor_dstx_metal,bench_pass_latency_cycles,2
alcor_dstx_metal,bench_underrun_blocks,0
alcor_dstx_metal,cell_area_um2,7623.49
alcor_dstx_metal,core_area_um2,24319.4
alcor_dstx_metal,die_area_um2,24319.4
alcor_dstx_metal,excepted_endpoints,3338
alcor_dstx_metal,exceptions,36
alcor_dstx_metal,hold_slack_ns,0.005703
alcor_dstx_metal,max_delays_ns,7.22223
alcor_dstx_metal,period_ns,0.88889
alcor_dstx_metal,power_mw,48.6382
alcor_dstx_metal,setup_slack_ns,0.108985
alcor_dstx_metal,synth_cells,45124
alcor_dstx_metal,timed_endpoints,50283
alcor_dstx_metal,wire_length_um,446618
alcor_dstx_spares,bench_pass_latency_cycles,2
alcor_dstx_spares,bench_underrun_blocks,0
alcor_dstx_spares,cell_area_um2,7623.49
alcor_dstx_spares,core_area_um2,24319.4
alcor_dstx_spares,die_area_um2,24319.4
alcor_dstx_spares,excepted_endpoints,3338
alcor_dstx_spares,exceptions,36
alcor_dstx_spares,hold_slack_ns,0.005761
alcor_dstx_spares,max_delays_ns,7.22223
alcor_dstx_spares,period_ns,0.88889
alcor_dstx_spares,power_mw,48.6331
alcor_dstx_spares,setup_slack_ns,0.109184
alcor_dstx_spares,synth_cells,45115
alcor_dstx_spares,timed_endpoints,50283
alcor_dstx_spares,wire_length_um,445804
