name,figure,value
pilchard_dpl,bench_latency_cycles,16
pilchard_dpl,bench_pixels_per_cycle,1
pilchard_dpl,bench_solve_cycles,23296
pilchard_dpl,cell_area_um2,11353.2
pilchard_dpl,core_area_um2,30317.1
pilchard_dpl,die_area_um2,32481.9
pilchard_dpl,excepted_endpoints,24
pilchard_dpl,exceptions,3
pilchard_dpl,hold_slack_ns,0.002184
pilchard_dpl,max_delays_ns,0.9469
pilchard_dpl,period_ns,0.9469
pilchard_dpl,power_mw,59.9667
pilchard_dpl,setup_slack_ns,0.014951
pilchard_dpl,synth_cells,75222
pilchard_dpl,timed_endpoints,52464
pilchard_dpl,wire_length_um,534350
