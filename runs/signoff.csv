name,figure,value
gmp_port,bench_cell_load_pct,66.12
gmp_port,cell_area_um2,7256.31
gmp_port,core_area_um2,12240.2
gmp_port,die_area_um2,12597.1
gmp_port,excepted_endpoints,667
gmp_port,exceptions,21
gmp_port,hold_slack_ns,-0.2787
gmp_port,max_delays_ns,15.9298
gmp_port,period_ns,0.9298
gmp_port,setup_slack_ns,0.010481
gmp_port,synth_cells,37697
gmp_port,timed_endpoints,49407
gmp_port,wire_length_um,251729
