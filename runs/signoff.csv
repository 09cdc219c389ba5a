name,figure,value
pma_rx,bench_rx_latency_cycles,26
pma_rx,bench_symbols_per_cycle,1
pma_rx,cell_area_um2,788310
pma_rx,core_area_um2,5.1612e+06
pma_rx,die_area_um2,5.27432e+06
pma_rx,excepted_endpoints,1087
pma_rx,exceptions,18
pma_rx,hold_slack_ns,0.069745
pma_rx,max_delays_ns,13.333
pma_rx,period_ns,13.333
pma_rx,power_mw,170.501
pma_rx,setup_slack_ns,0.223533
pma_rx,synth_cells,87902
pma_rx,timed_endpoints,49569
pma_rx,wire_length_um,4.1193e+06
pma_rx-r12,bench_rx_latency_cycles,26
pma_rx-r12,bench_symbols_per_cycle,1
pma_rx-r12,cell_area_um2,799693
pma_rx-r12,core_area_um2,5.1612e+06
pma_rx-r12,die_area_um2,5.27432e+06
pma_rx-r12,excepted_endpoints,1177
pma_rx-r12,exceptions,18
pma_rx-r12,hold_slack_ns,0.058931
pma_rx-r12,max_delays_ns,13.333
pma_rx-r12,period_ns,13.333
pma_rx-r12,power_mw,171.516
pma_rx-r12,setup_slack_ns,0.219007
pma_rx-r12,synth_cells,89000
pma_rx-r12,timed_endpoints,50287
pma_rx-r12,wire_length_um,4.20628e+06
