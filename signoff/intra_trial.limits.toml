# Intra trial unit: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5               # static drop on each rail

[routing]
top_layer = "M7"                # M8 and M9 are removed from the stack
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 1.5, fakeram_256x64 = 2.0, fakeram7_256x256 = 3.0 }

# Clocks. clk 1.0 GHz and aclk 500 MHz in func, both 200 MHz in shift.
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Ports in func. The intra predictor abuts, the entropy coder is across a channel.
[[timing.port]]
name = ["s_axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lvl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cmd_*", "res_*", "prd_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ports in shift, 40% of the 5 ns shift period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: lane-cycles per 16x16 DST-7 trial in the sustained workload (512 cycles at 32 lanes).
[[goal]]
figure = "trial_lane_cycles"
value = "bench_trial_cycles * bench_lanes"
max = 16384

# Outline frozen at RTL freeze: die 273.780 x 215.460 um from the 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 58990
