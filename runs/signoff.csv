name,figure,value
penticton,bench_frame_cycles,1727
penticton,cell_area_um2,16371.8
penticton,core_area_um2,84927.7
penticton,die_area_um2,87500.1
penticton,excepted_endpoints,140
penticton,exceptions,10
penticton,hold_slack_ns,0.006901
penticton,max_delays_ns,0.952
penticton,period_ns,0.952
penticton,power_mw,119.582
penticton,setup_slack_ns,0.054299
penticton,synth_cells,85447
penticton,timed_endpoints,97880
penticton,wire_length_um,1.31863e+06
