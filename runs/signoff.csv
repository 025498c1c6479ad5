name,figure,value
rdo_ranker,bench_block_interval_cycles,1024
rdo_ranker,bench_block_latency_cycles,1188
rdo_ranker,bench_block_latency_offer_cycles,1190
rdo_ranker,bench_state_loop_cycles,4
rdo_ranker,cell_area_um2,16215.7
rdo_ranker,core_area_um2,49497.4
rdo_ranker,die_area_um2,50463.1
rdo_ranker,excepted_endpoints,1410
rdo_ranker,exceptions,28
rdo_ranker,hold_slack_ns,0.004684
rdo_ranker,max_delays_ns,15.081
rdo_ranker,period_ns,1.081
rdo_ranker,power_mw,60.6862
rdo_ranker,setup_slack_ns,0.001864
rdo_ranker,synth_cells,99363
rdo_ranker,timed_endpoints,70570
rdo_ranker,wire_length_um,642552
rdo_ranker_eco,bench_block_interval_cycles,1024
rdo_ranker_eco,bench_block_latency_cycles,1188
rdo_ranker_eco,bench_block_latency_offer_cycles,1190
rdo_ranker_eco,bench_state_loop_cycles,4
rdo_ranker_eco,cell_area_um2,16215.7
rdo_ranker_eco,core_area_um2,49497.4
rdo_ranker_eco,die_area_um2,50463.1
rdo_ranker_eco,excepted_endpoints,1412
rdo_ranker_eco,exceptions,28
rdo_ranker_eco,hold_slack_ns,0.00467
rdo_ranker_eco,max_delays_ns,15.081
rdo_ranker_eco,period_ns,1.081
rdo_ranker_eco,power_mw,60.6863
rdo_ranker_eco,setup_slack_ns,0.001864
rdo_ranker_eco,synth_cells,99373
rdo_ranker_eco,timed_endpoints,70572
rdo_ranker_eco,wire_length_um,642632
