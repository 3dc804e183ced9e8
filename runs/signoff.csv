name,figure,value
ecc_channel,bench_pc_transfers_per_cycle,1
ecc_channel,bench_read_latency_cycles,5
ecc_channel,bench_write_latency_cycles,3
ecc_channel,cell_area_um2,5141.13
ecc_channel,core_area_um2,17399.8
ecc_channel,die_area_um2,17686.1
ecc_channel,excepted_endpoints,1476
ecc_channel,exceptions,9
ecc_channel,hold_slack_ns,0.005729
ecc_channel,max_delays_ns,1.2
ecc_channel,period_ns,1
ecc_channel,power_mw,17.5169
ecc_channel,setup_slack_ns,0.023599
ecc_channel,synth_cells,26043
ecc_channel,timed_endpoints,61584
ecc_channel,wire_length_um,361306
stettler_ecc,bench_pc_transfers_per_cycle,1
stettler_ecc,bench_read_latency_cycles,5
stettler_ecc,bench_write_latency_cycles,3
stettler_ecc,cell_area_um2,2980.74
stettler_ecc,core_area_um2,155473
stettler_ecc,die_area_um2,166013
stettler_ecc,excepted_endpoints,13856
stettler_ecc,exceptions,40
stettler_ecc,hold_slack_ns,0.008554
stettler_ecc,max_delays_ns,5
stettler_ecc,multicycles,15
stettler_ecc,period_ns,1
stettler_ecc,power_mw,146.289
stettler_ecc,setup_slack_ns,0.021686
stettler_ecc,synth_cells,17196
stettler_ecc,timed_endpoints,103707
stettler_ecc,wire_length_um,250601
