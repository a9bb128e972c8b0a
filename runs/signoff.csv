name,figure,value
enargite_enc,bench_block_cycles,5370.2
enargite_enc,bench_block_cycles_random,9629
enargite_enc,bench_block_cycles_worst,9809
enargite_enc,bench_code_cycles,267
enargite_enc,bench_count_cycles,291
enargite_enc,bench_sort_cycles,2341
enargite_enc,cell_area_um2,8669.69
enargite_enc,core_area_um2,50623.6
enargite_enc,die_area_um2,52588.8
enargite_enc,excepted_endpoints,144
enargite_enc,exceptions,12
enargite_enc,hold_slack_ns,0.010714
enargite_enc,max_delays_ns,1.25
enargite_enc,period_ns,1.25
enargite_enc,power_mw,53.6499
enargite_enc,setup_slack_ns,0.106983
enargite_enc,synth_cells,60328
enargite_enc,timed_endpoints,47153
enargite_enc,wire_length_um,567299
enargite_enc_900,bench_block_cycles,5370.2
enargite_enc_900,bench_block_cycles_random,9629
enargite_enc_900,bench_block_cycles_worst,9809
enargite_enc_900,bench_code_cycles,267
enargite_enc_900,bench_count_cycles,291
enargite_enc_900,bench_sort_cycles,2341
enargite_enc_900,cell_area_um2,8714.42
enargite_enc_900,core_area_um2,50623.6
enargite_enc_900,die_area_um2,52588.8
enargite_enc_900,excepted_endpoints,183
enargite_enc_900,exceptions,17
enargite_enc_900,hold_slack_ns,0.010948
enargite_enc_900,max_delays_ns,1.111
enargite_enc_900,period_ns,1.111
enargite_enc_900,power_mw,57.5312
enargite_enc_900,setup_slack_ns,0.107855
enargite_enc_900,synth_cells,60874
enargite_enc_900,timed_endpoints,47333
enargite_enc_900,wire_length_um,568671
enargite_enc_compact,bench_block_cycles,5370.2
enargite_enc_compact,bench_block_cycles_random,9629
enargite_enc_compact,bench_block_cycles_worst,9809
enargite_enc_compact,bench_code_cycles,267
enargite_enc_compact,bench_count_cycles,291
enargite_enc_compact,bench_sort_cycles,2341
enargite_enc_compact,cell_area_um2,8730.29
enargite_enc_compact,core_area_um2,42217.1
enargite_enc_compact,die_area_um2,44012.5
enargite_enc_compact,excepted_endpoints,172
enargite_enc_compact,exceptions,12
enargite_enc_compact,hold_slack_ns,0.010187
enargite_enc_compact,max_delays_ns,1.25
enargite_enc_compact,period_ns,1.25
enargite_enc_compact,power_mw,53.8081
enargite_enc_compact,setup_slack_ns,0.120919
enargite_enc_compact,synth_cells,60630
enargite_enc_compact,timed_endpoints,47329
enargite_enc_compact,wire_length_um,526770
enargite_enc_eco1,bench_block_cycles,5370.2
enargite_enc_eco1,bench_block_cycles_random,9629
enargite_enc_eco1,bench_block_cycles_worst,9809
enargite_enc_eco1,bench_code_cycles,267
enargite_enc_eco1,bench_count_cycles,291
enargite_enc_eco1,bench_sort_cycles,2341
enargite_enc_eco1,cell_area_um2,8704.6
enargite_enc_eco1,core_area_um2,50623.6
enargite_enc_eco1,die_area_um2,52588.8
enargite_enc_eco1,excepted_endpoints,176
enargite_enc_eco1,exceptions,12
enargite_enc_eco1,hold_slack_ns,0.010624
enargite_enc_eco1,max_delays_ns,1.25
enargite_enc_eco1,period_ns,1.25
enargite_enc_eco1,power_mw,53.6985
enargite_enc_eco1,setup_slack_ns,0.107171
enargite_enc_eco1,synth_cells,60630
enargite_enc_eco1,timed_endpoints,47335
enargite_enc_eco1,wire_length_um,571881
enargite_enc_lp,bench_block_cycles,5370.2
enargite_enc_lp,bench_block_cycles_random,9629
enargite_enc_lp,bench_block_cycles_worst,9809
enargite_enc_lp,bench_code_cycles,267
enargite_enc_lp,bench_count_cycles,291
enargite_enc_lp,bench_sort_cycles,2341
enargite_enc_lp,cell_area_um2,8678.61
enargite_enc_lp,core_area_um2,42217.1
enargite_enc_lp,die_area_um2,44012.5
enargite_enc_lp,excepted_endpoints,172
enargite_enc_lp,exceptions,12
enargite_enc_lp,hold_slack_ns,0.010287
enargite_enc_lp,max_delays_ns,1.25
enargite_enc_lp,period_ns,1.25
enargite_enc_lp,power_mw,38.5004
enargite_enc_lp,setup_slack_ns,0.113966
enargite_enc_lp,synth_cells,60453
enargite_enc_lp,timed_endpoints,47349
enargite_enc_lp,wire_length_um,515433
enargite_enc_spare,bench_block_cycles,5370.2
enargite_enc_spare,bench_block_cycles_random,9629
enargite_enc_spare,bench_block_cycles_worst,9809
enargite_enc_spare,bench_code_cycles,267
enargite_enc_spare,bench_count_cycles,291
enargite_enc_spare,bench_sort_cycles,2341
enargite_enc_spare,cell_area_um2,8927.64
enargite_enc_spare,core_area_um2,42217.1
enargite_enc_spare,die_area_um2,44012.5
enargite_enc_spare,excepted_endpoints,172
enargite_enc_spare,exceptions,12
enargite_enc_spare,hold_slack_ns,0.010077
enargite_enc_spare,max_delays_ns,1.25
enargite_enc_spare,period_ns,1.25
enargite_enc_spare,power_mw,38.9529
enargite_enc_spare,setup_slack_ns,0.106019
enargite_enc_spare,synth_cells,60453
enargite_enc_spare,timed_endpoints,47349
enargite_enc_spare,wire_length_um,519031
enargite_enc_spare_eco1,bench_block_cycles,5370.2
enargite_enc_spare_eco1,bench_block_cycles_random,9629
enargite_enc_spare_eco1,bench_block_cycles_worst,9809
enargite_enc_spare_eco1,bench_code_cycles,267
enargite_enc_spare_eco1,bench_count_cycles,291
enargite_enc_spare_eco1,bench_sort_cycles,2341
enargite_enc_spare_eco1,cell_area_um2,8927.64
enargite_enc_spare_eco1,core_area_um2,42217.1
enargite_enc_spare_eco1,die_area_um2,44012.5
enargite_enc_spare_eco1,excepted_endpoints,172
enargite_enc_spare_eco1,exceptions,12
enargite_enc_spare_eco1,hold_slack_ns,0.010079
enargite_enc_spare_eco1,max_delays_ns,1.25
enargite_enc_spare_eco1,period_ns,1.25
enargite_enc_spare_eco1,power_mw,38.9546
enargite_enc_spare_eco1,setup_slack_ns,0.106032
enargite_enc_spare_eco1,synth_cells,60580
enargite_enc_spare_eco1,timed_endpoints,47349
enargite_enc_spare_eco1,wire_length_um,520504
