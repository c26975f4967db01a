name,figure,value
dre_chip,bench_frame_cycles,1408
dre_chip,bench_segment_start_ns,168711
dre_chip,cell_area_um2,843215
dre_chip,core_area_um2,3.6796e+06
dre_chip,die_area_um2,6.9696e+06
dre_chip,excepted_endpoints,334
dre_chip,exceptions,9
dre_chip,hold_slack_ns,0.068743
dre_chip,max_delays_ns,7.398
dre_chip,period_ns,7.398
dre_chip,power_mw,25.1859
dre_chip,setup_slack_ns,0.427554
dre_chip,synth_cells,34708
dre_chip,timed_endpoints,55988
dre_chip,wire_length_um,2.48789e+06
