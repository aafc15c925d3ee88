name,figure,value
sdm_tile,bench_egress_bits_per_cycle,4
sdm_tile,bench_latency_cycles,59
sdm_tile,cell_area_um2,5056.84
sdm_tile,core_area_um2,9170.7
sdm_tile,die_area_um2,9603.84
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.007123
sdm_tile,period_ns,0.8889
sdm_tile,power_mw,21.1619
sdm_tile,setup_slack_ns,0.025006
sdm_tile,synth_cells,41274
sdm_tile,timed_endpoints,10652
sdm_tile,wire_length_um,142760
