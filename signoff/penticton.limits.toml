kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the 85,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # IR analysis figures per macro
fakeram7_256x256 = 6.0
fakeram7_64x256 = 3.0

[timing]
max_delay_ns = 0.952           # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["feat_*"]
modes = ["func"]
input_ns = [0.0, 0.333]        # the DSP is adjacent
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["wload_*"]
modes = ["func"]
input_ns = [0.0, 0.475]        # arrives across the NoC
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]        # of the shift period
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles from the workload run
max = 1800

# OUTLINE
[[goal]]
figure = "die_area_um2"        # fixed at RTL freeze: die 349.218 x 250.56 um, 62% start, 1.4:1
min = 87400
max = 87600
