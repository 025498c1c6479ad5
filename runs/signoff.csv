name,figure,value
rdo_ranker,bench_block_interval_cycles,1024
rdo_ranker,bench_block_latency_cycles,1188
rdo_ranker,bench_block_latency_offer_cycles,1190
rdo_ranker,bench_state_loop_cycles,4
rdo_ranker,cell_area_um2,16043.1
rdo_ranker,core_area_um2,55432
rdo_ranker,die_area_um2,56453.8
rdo_ranker,excepted_endpoints,1378
rdo_ranker,exceptions,28
rdo_ranker,hold_slack_ns,0.003519
rdo_ranker,max_delays_ns,15.176
rdo_ranker,period_ns,1.176
rdo_ranker,power_mw,56.8268
rdo_ranker,setup_slack_ns,0.025033
rdo_ranker,synth_cells,99223
rdo_ranker,timed_endpoints,70334
rdo_ranker,wire_length_um,657267
