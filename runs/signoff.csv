name,figure,value
dre_chip,bench_frame_cycles,1408
dre_chip,bench_segment_start_ns,168711
dre_chip,cell_area_um2,834925
dre_chip,core_area_um2,3.6796e+06
dre_chip,die_area_um2,6.9696e+06
dre_chip,excepted_endpoints,332
dre_chip,exceptions,9
dre_chip,hold_slack_ns,0.069373
dre_chip,max_delays_ns,7.398
dre_chip,period_ns,7.398
dre_chip,power_mw,25.0901
dre_chip,setup_slack_ns,0.421896
dre_chip,synth_cells,34708
dre_chip,timed_endpoints,55988
dre_chip,wire_length_um,2.57788e+06
