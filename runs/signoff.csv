name,figure,value
penticton,bench_frame_cycles,1727
penticton,cell_area_um2,16992
penticton,core_area_um2,84927.7
penticton,die_area_um2,87500.1
penticton,excepted_endpoints,148
penticton,exceptions,10
penticton,hold_slack_ns,0.0083
penticton,max_delays_ns,0.952
penticton,period_ns,0.952
penticton,power_mw,121.049
penticton,setup_slack_ns,0.037379
penticton,synth_cells,85580
penticton,timed_endpoints,97938
penticton,wire_length_um,1.39151e+06
