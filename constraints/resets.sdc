# The reset pins are asynchronous and reach only the synchronizers of each domain in this
# mode, so each keeps a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold at a synchronizer's first stage has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n presetn}]
