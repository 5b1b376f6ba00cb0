name,figure,value
brayer_te,bench_entry_to_segment_cycles,5
brayer_te,bench_link_words_per_cycle,1
brayer_te,bench_nine_word_words_per_cycle,0.8333
brayer_te,bench_overmerge_words_per_cycle,0.937
brayer_te,bench_sweep_words_per_cycle,1
brayer_te,bench_turnover_words_per_cycle,0.805
brayer_te,cell_area_um2,23239.5
brayer_te,core_area_um2,42942.2
brayer_te,die_area_um2,44789.8
brayer_te,excepted_endpoints,502
brayer_te,exceptions,24
brayer_te,hold_slack_ns,0.011756
brayer_te,max_delays_ns,51.111
brayer_te,period_ns,1.111
brayer_te,power_mw,100.003
brayer_te,setup_slack_ns,0.012906
brayer_te,synth_cells,105626
brayer_te,timed_endpoints,339286
brayer_te,wire_length_um,1.25325e+06
