name,figure,value
gmp_port,bench_cell_load_pct,71.15
gmp_port,bench_uncontended_latency_cycles,14
gmp_port,cell_area_um2,7254.34
gmp_port,core_area_um2,12419.8
gmp_port,die_area_um2,12776.3
gmp_port,excepted_endpoints,731
gmp_port,exceptions,21
gmp_port,hold_slack_ns,-0.27921
gmp_port,max_delays_ns,15.9298
gmp_port,period_ns,0.9298
gmp_port,power_mw,16.3234
gmp_port,setup_slack_ns,0.012786
gmp_port,synth_cells,38773
gmp_port,timed_endpoints,49682
gmp_port,wire_length_um,263935
