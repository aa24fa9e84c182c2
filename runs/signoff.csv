name,figure,value
pcmrx,bench_decoded_calls,128
pcmrx,bench_mbist_cycles,71373
pcmrx,bench_slot_cycles,80
pcmrx,cell_area_um2,756657
pcmrx,core_area_um2,3.51779e+06
pcmrx,die_area_um2,6.91582e+06
pcmrx,excepted_endpoints,14552
pcmrx,exceptions,29
pcmrx,hold_slack_ns,0.150771
pcmrx,max_delays_ns,244.999
pcmrx,period_ns,8.333
pcmrx,power_mw,26.0396
pcmrx,setup_slack_ns,0.606455
pcmrx,synth_cells,29099
pcmrx,timed_endpoints,75554
pcmrx,wire_length_um,4.29278e+06
