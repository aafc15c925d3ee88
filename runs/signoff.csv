name,figure,value
saimaa_sdm,bench_egress_bits_per_cycle,4
saimaa_sdm,bench_latency_cycles,59
saimaa_sdm,cell_area_um2,5488.58
saimaa_sdm,core_area_um2,88030.9
saimaa_sdm,die_area_um2,91139.6
saimaa_sdm,excepted_endpoints,1584
saimaa_sdm,exceptions,16
saimaa_sdm,hold_slack_ns,0.011922
saimaa_sdm,max_delays_ns,0.8889
saimaa_sdm,period_ns,0.8889
saimaa_sdm,power_mw,177.576
saimaa_sdm,setup_slack_ns,0.018136
saimaa_sdm,synth_cells,31142
saimaa_sdm,timed_endpoints,18992
saimaa_sdm,wire_length_um,288715
sdm_tile,bench_egress_bits_per_cycle,4
sdm_tile,bench_latency_cycles,59
sdm_tile,cell_area_um2,4214.12
sdm_tile,core_area_um2,7464.09
sdm_tile,die_area_um2,7856.12
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.006974
sdm_tile,period_ns,0.8889
sdm_tile,power_mw,17.2877
sdm_tile,setup_slack_ns,0.025104
sdm_tile,synth_cells,39939
sdm_tile,timed_endpoints,10652
sdm_tile,wire_length_um,127639
