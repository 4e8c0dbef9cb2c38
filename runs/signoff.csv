name,figure,value
pec,bench_build_cycles,1025
pec,bench_tile_cycles,4870
pec,cell_area_um2,1.9699e+06
pec,core_area_um2,5.87479e+06
pec,die_area_um2,6.06011e+06
pec,die_aspect,3
pec,excepted_endpoints,9500
pec,exceptions,6
pec,hold_slack_ns,0.076521
pec,max_delays_ns,8
pec,period_ns,8.333
pec,power_mw,139.195
pec,setup_slack_ns,0.043597
pec,synth_cells,215782
pec,timed_endpoints,57277
pec,wire_length_um,7.0844e+06
pec_clamp,bench_build_cycles,1025
pec_clamp,bench_tile_cycles,4870
pec_clamp,cell_area_um2,1.97273e+06
pec_clamp,core_area_um2,5.87479e+06
pec_clamp,die_area_um2,6.06011e+06
pec_clamp,die_aspect,3
pec_clamp,eco_instances,282
pec_clamp,excepted_endpoints,9508
pec_clamp,exceptions,6
pec_clamp,hold_slack_ns,0.060176
pec_clamp,max_delays_ns,8
pec_clamp,period_ns,8.333
pec_clamp,power_mw,139.309
pec_clamp,setup_slack_ns,0.02338
pec_clamp,synth_cells,217385
pec_clamp,timed_endpoints,57299
pec_clamp,wire_length_um,7.12332e+06
pec_rounding,bench_build_cycles,1025
pec_rounding,bench_tile_cycles,4870
pec_rounding,cell_area_um2,1.97202e+06
pec_rounding,core_area_um2,5.87479e+06
pec_rounding,die_area_um2,6.06011e+06
pec_rounding,die_aspect,3
pec_rounding,eco_instances,217
pec_rounding,excepted_endpoints,9500
pec_rounding,exceptions,6
pec_rounding,hold_slack_ns,0.076597
pec_rounding,max_delays_ns,8
pec_rounding,period_ns,8.333
pec_rounding,power_mw,139.232
pec_rounding,setup_slack_ns,0.043627
pec_rounding,synth_cells,217608
pec_rounding,timed_endpoints,57277
pec_rounding,wire_length_um,7.09128e+06
