name,figure,value
rseq_port,bench_eb_errors,0
rseq_port,bench_start_rate_four_word_permille,888
rseq_port,bench_start_rate_one_word_alternate_alone_permille,666
rseq_port,bench_start_rate_one_word_alternate_permille,1000
rseq_port,bench_start_rate_one_word_one_macro_permille,500
rseq_port,bench_tx_util_permille,1000
rseq_port,cell_area_um2,4009.98
rseq_port,core_area_um2,7079.99
rseq_port,die_area_um2,7452
rseq_port,excepted_endpoints,356
rseq_port,exceptions,19
rseq_port,hold_slack_ns,0.006598
rseq_port,max_delays_ns,0.5
rseq_port,period_ns,0.91428
rseq_port,power_mw,3.09671
rseq_port,setup_slack_ns,0.05142
rseq_port,synth_cells,14564
rseq_port,timed_endpoints,29558
rseq_port,wire_length_um,126442
rseq_top,bench_eb_errors,0
rseq_top,bench_start_rate_four_word_permille,888
rseq_top,bench_start_rate_one_word_alternate_alone_permille,666
rseq_top,bench_start_rate_one_word_alternate_permille,1000
rseq_top,bench_start_rate_one_word_one_macro_permille,500
rseq_top,bench_tx_util_permille,1000
rseq_top,cell_area_um2,14839.8
rseq_top,core_area_um2,349945
rseq_top,die_area_um2,352800
rseq_top,excepted_endpoints,338
rseq_top,exceptions,21
rseq_top,hold_slack_ns,0.010259
rseq_top,max_delays_ns,0.5
rseq_top,period_ns,0.91428
rseq_top,power_mw,185.113
rseq_top,setup_slack_ns,0.027433
rseq_top,synth_cells,61440
rseq_top,timed_endpoints,89889
rseq_top,wire_length_um,3.4956e+06
