name,figure,value
qufu_fxrx,bench_blocks_in_per_cycle,5
qufu_fxrx,bench_blocks_out_per_cycle,4.9975
qufu_fxrx,bench_credit_to_pair_cycles,11
qufu_fxrx,bench_cycles,4000
qufu_fxrx,bench_in_toggle_pct,82.6153
qufu_fxrx,bench_one_client_blocks_in_per_cycle,5
qufu_fxrx,bench_one_client_blocks_out_per_cycle,5
qufu_fxrx,bench_out_toggle_pct,50.8714
qufu_fxrx,bench_queue_peak,24
qufu_fxrx,bench_virus_end_ns,45773.2
qufu_fxrx,bench_virus_start_ns,42573.2
qufu_fxrx,power_mw,193.109
