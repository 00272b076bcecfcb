name,figure,value
penticton,bench_frame_cycles,1727
penticton,cell_area_um2,17149.1
penticton,core_area_um2,84927.7
penticton,die_area_um2,87500.1
penticton,excepted_endpoints,144
penticton,exceptions,10
penticton,hold_slack_ns,0.010597
penticton,max_delays_ns,0.952
penticton,period_ns,0.952
penticton,power_mw,119.808
penticton,setup_slack_ns,0.019851
penticton,synth_cells,85424
penticton,timed_endpoints,97938
penticton,wire_length_um,1.41971e+06
