name,figure,value
durban_cmb,bench_doorbell_gen4_ns,12.236
durban_cmb,bench_doorbell_gen5_ns,9.221
durban_cmb,bench_flush_gen4_ns,2124.9
durban_cmb,bench_flush_gen5_ns,1324.9
durban_cmb,bench_full_beat_gbps,32
durban_cmb,bench_read_latency_cycles,8
durban_cmb,cell_area_um2,16708.7
durban_cmb,core_area_um2,52359.7
durban_cmb,die_area_um2,54410.2
durban_cmb,excepted_endpoints,27276
durban_cmb,exceptions,21
durban_cmb,hold_slack_ns,0.007431
durban_cmb,max_delays_ns,2.25
durban_cmb,period_ns,1
durban_cmb,power_mw,94.7084
durban_cmb,setup_slack_ns,0.037796
durban_cmb,synth_cells,83313
durban_cmb,timed_endpoints,205216
durban_cmb,wire_length_um,1.07599e+06
durban_cmb-eco1,bench_doorbell_gen4_ns,12.236
durban_cmb-eco1,bench_doorbell_gen5_ns,9.221
durban_cmb-eco1,bench_flush_gen4_ns,2124.9
durban_cmb-eco1,bench_flush_gen5_ns,1324.9
durban_cmb-eco1,bench_full_beat_gbps,32
durban_cmb-eco1,bench_read_latency_cycles,8
durban_cmb-eco1,cell_area_um2,16708.7
durban_cmb-eco1,core_area_um2,52359.7
durban_cmb-eco1,die_area_um2,54410.2
durban_cmb-eco1,excepted_endpoints,27276
durban_cmb-eco1,exceptions,21
durban_cmb-eco1,hold_slack_ns,0.007431
durban_cmb-eco1,max_delays_ns,2.25
durban_cmb-eco1,period_ns,1
durban_cmb-eco1,power_mw,94.7084
durban_cmb-eco1,setup_slack_ns,0.037796
durban_cmb-eco1,synth_cells,82605
durban_cmb-eco1,timed_endpoints,205216
durban_cmb-eco1,wire_length_um,1.07601e+06
durban_cmb-eco2,bench_doorbell_gen4_ns,12.236
durban_cmb-eco2,bench_doorbell_gen5_ns,9.221
durban_cmb-eco2,bench_flush_gen4_ns,2124.9
durban_cmb-eco2,bench_flush_gen5_ns,1324.9
durban_cmb-eco2,bench_full_beat_gbps,32
durban_cmb-eco2,bench_read_latency_cycles,8
durban_cmb-eco2,cell_area_um2,16726.9
durban_cmb-eco2,core_area_um2,52359.7
durban_cmb-eco2,die_area_um2,54410.2
durban_cmb-eco2,excepted_endpoints,27276
durban_cmb-eco2,exceptions,21
durban_cmb-eco2,hold_slack_ns,0.007431
durban_cmb-eco2,max_delays_ns,2.25
durban_cmb-eco2,period_ns,1
durban_cmb-eco2,power_mw,94.7658
durban_cmb-eco2,setup_slack_ns,0.037796
durban_cmb-eco2,synth_cells,83318
durban_cmb-eco2,timed_endpoints,205456
durban_cmb-eco2,wire_length_um,1.07729e+06
durban_cmb-rel14,bench_doorbell_gen4_ns,12.236
durban_cmb-rel14,bench_doorbell_gen5_ns,9.221
durban_cmb-rel14,bench_flush_gen4_ns,2124.9
durban_cmb-rel14,bench_flush_gen5_ns,1324.9
durban_cmb-rel14,bench_full_beat_gbps,32
durban_cmb-rel14,bench_full_beat_in_turn_gbps,32
durban_cmb-rel14,bench_read_latency_cycles,7
durban_cmb-rel14,cell_area_um2,16707.1
durban_cmb-rel14,core_area_um2,52359.7
durban_cmb-rel14,die_area_um2,54410.2
durban_cmb-rel14,excepted_endpoints,27344
durban_cmb-rel14,exceptions,21
durban_cmb-rel14,hold_slack_ns,0.006006
durban_cmb-rel14,max_delays_ns,2.25
durban_cmb-rel14,period_ns,1
durban_cmb-rel14,power_mw,95.1003
durban_cmb-rel14,setup_slack_ns,0.033887
durban_cmb-rel14,synth_cells,80319
durban_cmb-rel14,timed_endpoints,207328
durban_cmb-rel14,wire_length_um,1.03858e+06
