name,figure,value
mezz_enc,bench_cycles_per_slice,8192
mezz_enc,bench_latency_cycles,236
mezz_enc,cell_area_um2,8006.77
mezz_enc,core_area_um2,45722.9
mezz_enc,die_area_um2,47701.1
mezz_enc,excepted_endpoints,7176
mezz_enc,exceptions,14
mezz_enc,hold_slack_ns,0.013693
mezz_enc,max_delays_ns,11
mezz_enc,period_ns,1
mezz_enc,power_mw,86.0744
mezz_enc,setup_slack_ns,0.032732
mezz_enc,synth_cells,43269
mezz_enc,timed_endpoints,46453
mezz_enc,wire_length_um,314302
mezz_enc-eco1,bench_cycles_per_slice,8192
mezz_enc-eco1,bench_latency_cycles,236
mezz_enc-eco1,cell_area_um2,8070.53
mezz_enc-eco1,core_area_um2,45722.9
mezz_enc-eco1,die_area_um2,47701.1
mezz_enc-eco1,excepted_endpoints,7304
mezz_enc-eco1,exceptions,14
mezz_enc-eco1,hold_slack_ns,0.008472
mezz_enc-eco1,max_delays_ns,11
mezz_enc-eco1,period_ns,1
mezz_enc-eco1,power_mw,86.221
mezz_enc-eco1,setup_slack_ns,0.020095
mezz_enc-eco1,synth_cells,43425
mezz_enc-eco1,timed_endpoints,46841
mezz_enc-eco1,wire_length_um,321200
mezz_enc-eco2,bench_cycles_per_slice,8192
mezz_enc-eco2,bench_latency_cycles,236
mezz_enc-eco2,cell_area_um2,8070.53
mezz_enc-eco2,core_area_um2,45722.9
mezz_enc-eco2,die_area_um2,47701.1
mezz_enc-eco2,excepted_endpoints,29584
mezz_enc-eco2,exceptions,14
mezz_enc-eco2,hold_slack_ns,0.0085
mezz_enc-eco2,max_delays_ns,11
mezz_enc-eco2,period_ns,1
mezz_enc-eco2,power_mw,86.2211
mezz_enc-eco2,setup_slack_ns,0.020095
mezz_enc-eco2,synth_cells,43390
mezz_enc-eco2,timed_endpoints,57987
mezz_enc-eco2,wire_length_um,321239
mezz_enc_1g2,bench_cycles_per_slice,8192
mezz_enc_1g2,bench_latency_cycles,258
mezz_enc_1g2,cell_area_um2,9765.3
mezz_enc_1g2,core_area_um2,45722.9
mezz_enc_1g2,die_area_um2,47701.1
mezz_enc_1g2,excepted_endpoints,7422
mezz_enc_1g2,exceptions,14
mezz_enc_1g2,hold_slack_ns,0.011965
mezz_enc_1g2,max_delays_ns,10.833
mezz_enc_1g2,period_ns,0.833
mezz_enc_1g2,power_mw,107.344
mezz_enc_1g2,setup_slack_ns,0.038186
mezz_enc_1g2,synth_cells,49482
mezz_enc_1g2,timed_endpoints,55271
mezz_enc_1g2,wire_length_um,365139
mezz_enc_1g2-eco1,bench_cycles_per_slice,8192
mezz_enc_1g2-eco1,bench_latency_cycles,258
mezz_enc_1g2-eco1,cell_area_um2,9765.3
mezz_enc_1g2-eco1,core_area_um2,45722.9
mezz_enc_1g2-eco1,die_area_um2,47701.1
mezz_enc_1g2-eco1,excepted_endpoints,7424
mezz_enc_1g2-eco1,exceptions,14
mezz_enc_1g2-eco1,hold_slack_ns,0.011965
mezz_enc_1g2-eco1,max_delays_ns,10.833
mezz_enc_1g2-eco1,period_ns,0.833
mezz_enc_1g2-eco1,power_mw,107.344
mezz_enc_1g2-eco1,setup_slack_ns,0.04029
mezz_enc_1g2-eco1,synth_cells,49225
mezz_enc_1g2-eco1,timed_endpoints,55275
mezz_enc_1g2-eco1,wire_length_um,365312
mezz_enc_1g2-eco2,bench_cycles_per_slice,8192
mezz_enc_1g2-eco2,bench_latency_cycles,258
mezz_enc_1g2-eco2,cell_area_um2,9765.3
mezz_enc_1g2-eco2,core_area_um2,45722.9
mezz_enc_1g2-eco2,die_area_um2,47701.1
mezz_enc_1g2-eco2,excepted_endpoints,33954
mezz_enc_1g2-eco2,exceptions,14
mezz_enc_1g2-eco2,hold_slack_ns,0.011965
mezz_enc_1g2-eco2,max_delays_ns,10.833
mezz_enc_1g2-eco2,period_ns,0.833
mezz_enc_1g2-eco2,power_mw,107.344
mezz_enc_1g2-eco2,setup_slack_ns,0.04029
mezz_enc_1g2-eco2,synth_cells,49508
mezz_enc_1g2-eco2,timed_endpoints,68546
mezz_enc_1g2-eco2,wire_length_um,365381
