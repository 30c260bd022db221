name,figure,value
gmp_ingress,bench_cell_load_pct,71.15
gmp_ingress,bench_uncontended_latency_cycles,14
gmp_ingress,cell_area_um2,9938.11
gmp_ingress,core_area_um2,148795
gmp_ingress,die_area_um2,152285
gmp_ingress,excepted_endpoints,530
gmp_ingress,exceptions,16
gmp_ingress,hold_slack_ns,-0.195047
gmp_ingress,max_delays_ns,21.9298
gmp_ingress,period_ns,1
gmp_ingress,power_mw,305.32
gmp_ingress,setup_slack_ns,0.000294
gmp_ingress,synth_cells,41930
gmp_ingress,timed_endpoints,66635
gmp_ingress,wire_length_um,766792
gmp_port,bench_cell_load_pct,71.15
gmp_port,bench_uncontended_latency_cycles,13
gmp_port,cell_area_um2,7375.45
gmp_port,core_area_um2,12471.1
gmp_port,die_area_um2,12828.5
gmp_port,excepted_endpoints,761
gmp_port,exceptions,19
gmp_port,hold_slack_ns,0.00211
gmp_port,max_delays_ns,11.9298
gmp_port,period_ns,0.9298
gmp_port,power_mw,17.319
gmp_port,setup_slack_ns,0.014199
gmp_port,synth_cells,38743
gmp_port,timed_endpoints,49492
gmp_port,wire_length_um,275133
