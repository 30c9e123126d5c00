name,figure,value
qufu_fxrx,bench_blocks_in_per_cycle,5
qufu_fxrx,bench_blocks_out_per_cycle,4.9985
qufu_fxrx,bench_credit_to_pair_cycles,11
qufu_fxrx,bench_cycles,4000
qufu_fxrx,bench_in_toggle_pct,82.6153
qufu_fxrx,bench_one_client_blocks_in_per_cycle,5
qufu_fxrx,bench_one_client_blocks_out_per_cycle,5
qufu_fxrx,bench_out_toggle_pct,48.3235
qufu_fxrx,bench_queue_peak,24
qufu_fxrx,bench_virus_end_ns,45773.2
qufu_fxrx,bench_virus_start_ns,42573.2
qufu_fxrx,cell_area_um2,28179.7
qufu_fxrx,core_area_um2,78016.3
qufu_fxrx,die_area_um2,80499.5
qufu_fxrx,excepted_endpoints,684
qufu_fxrx,exceptions,11
qufu_fxrx,hold_slack_ns,0.007031
qufu_fxrx,max_delays_ns,10.8
qufu_fxrx,period_ns,0.8
qufu_fxrx,power_mw,193.109
qufu_fxrx,setup_slack_ns,-0.042292
qufu_fxrx,synth_cells,157163
qufu_fxrx,timed_endpoints,206958
qufu_fxrx,wire_length_um,2.0336e+06
