# Raker-ICE sign-off limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of about 47,000 instances
cells = 94000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.937

# Clocks: core, register, scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Channel sequencer side
[[timing.port]]
name = ["req_*", "sense_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]

# Decoder side
[[timing.port]]
name = ["llr_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: six lanes at one cell a cycle each, so one 16,384-cell slice
# in 2,731 cycles (16,384 / 6, rounded up), from FIGURE slice_cycles
[[goal]]
figure = "bench_slice_cycles"
max = 2731

# Bin-to-LLR latency, worst over every run, from FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# Outline: the die that 52% starting utilization at 4:1 gives the RTL frozen
# with six lanes (362.88 x 90.72 um, 32,920.5 um2)
[[goal]]
figure = "die_area_um2"
max = 32921
