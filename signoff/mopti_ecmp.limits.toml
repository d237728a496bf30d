# the subsystem top: eight slices, register stations, ring node and update engine
kind = "block"
kit = "asap7"
cells = 25500

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "slot*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "glookups_per_s"
value = "bench_lookups_per_cycle / period_ns"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# the outline fixed at RTL freeze: 208.008 um by 480.000 um
[[goal]]
figure = "die_area_um2"
min = 99843.8
max = 99843.9
