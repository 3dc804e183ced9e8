name,figure,value
ecc_channel,bench_pc_transfers_per_cycle,1
ecc_channel,bench_read_latency_cycles,5
ecc_channel,bench_write_latency_cycles,3
ecc_channel,cell_area_um2,5192.8
ecc_channel,core_area_um2,17399.8
ecc_channel,die_area_um2,17686.1
ecc_channel,excepted_endpoints,1476
ecc_channel,exceptions,9
ecc_channel,hold_slack_ns,0.005719
ecc_channel,max_delays_ns,1.2
ecc_channel,period_ns,1
ecc_channel,power_mw,17.5343
ecc_channel,setup_slack_ns,0.016792
ecc_channel,synth_cells,26043
ecc_channel,timed_endpoints,61584
ecc_channel,wire_length_um,361463
stettler_ecc,bench_pc_transfers_per_cycle,1
stettler_ecc,bench_read_latency_cycles,5
stettler_ecc,bench_write_latency_cycles,3
stettler_ecc,cell_area_um2,2972.21
stettler_ecc,core_area_um2,155473
stettler_ecc,die_area_um2,166013
stettler_ecc,excepted_endpoints,13872
stettler_ecc,exceptions,40
stettler_ecc,hold_slack_ns,0.009841
stettler_ecc,max_delays_ns,5
stettler_ecc,multicycles,15
stettler_ecc,period_ns,1
stettler_ecc,power_mw,146.322
stettler_ecc,setup_slack_ns,0.032366
stettler_ecc,synth_cells,17206
stettler_ecc,timed_endpoints,103707
stettler_ecc,wire_length_um,248509
