name,figure,value
cdm_tile,bench_cycles,10400
cdm_tile,cell_area_um2,945994
cdm_tile,core_area_um2,1.60075e+06
cdm_tile,die_area_um2,1.63138e+06
cdm_tile,excepted_endpoints,0
cdm_tile,exceptions,4
cdm_tile,hold_slack_ns,0.075475
cdm_tile,period_ns,7.3529
cdm_tile,power_mw,54.7998
cdm_tile,setup_slack_ns,0.156271
cdm_tile,synth_cells,46200
cdm_tile,timed_endpoints,40226
cdm_tile,wire_length_um,3.05136e+06
cdm_top,bench_all_flags_cycles,10624
cdm_top,bench_current_flags_cycles,1557
cdm_top,bench_cycles,42529
cdm_top,cell_area_um2,739314
cdm_top,core_area_um2,9.17189e+06
cdm_top,die_area_um2,9.31073e+06
cdm_top,excepted_endpoints,1524
cdm_top,exceptions,14
cdm_top,hold_slack_ns,0.000304
cdm_top,max_delays_ns,7.3529
cdm_top,period_ns,7.3529
cdm_top,power_mw,250.633
cdm_top,setup_slack_ns,0.119301
cdm_top,synth_cells,23460
cdm_top,timed_endpoints,30152
cdm_top,wire_length_um,3.79909e+06
