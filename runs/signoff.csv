name,figure,value
brayer_te,bench_entry_to_segment_cycles,6
brayer_te,bench_link_words_per_cycle,1
brayer_te,bench_nine_word_words_per_cycle,0.8333
brayer_te,cell_area_um2,19573.5
brayer_te,core_area_um2,37805.4
brayer_te,die_area_um2,39541
brayer_te,excepted_endpoints,504
brayer_te,exceptions,24
brayer_te,hold_slack_ns,0.004804
brayer_te,max_delays_ns,51.111
brayer_te,period_ns,1.111
brayer_te,power_mw,98.0937
brayer_te,setup_slack_ns,0.024848
brayer_te,synth_cells,88893
brayer_te,timed_endpoints,290715
brayer_te,wire_length_um,1.11155e+06
