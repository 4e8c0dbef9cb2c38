name,figure,value
pec,bench_build_cycles,1025
pec,bench_tile_cycles,4870
pec,cell_area_um2,1.9569e+06
pec,core_area_um2,5.87479e+06
pec,die_area_um2,6.06011e+06
pec,die_aspect,3
pec,excepted_endpoints,9462
pec,exceptions,6
pec,hold_slack_ns,0.04792
pec,max_delays_ns,8
pec,period_ns,8.333
pec,power_mw,137.905
pec,setup_slack_ns,-0.43928
pec,synth_cells,216000
pec,timed_endpoints,57240
pec,wire_length_um,7.02577e+06
