# DIRC PID engine limits

kind = "block"
kit = "ihp-sg13g2"
# Ceiling: twice the planned 74,500 logic cells at eight slots, the size
# that the first synthesis set in place of the early estimate of 32,000.
cells = 149000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

# Scan shift clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Hit bus
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Track bus
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# PID word
[[timing.port]]
name = ["pid_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput at the rated load
[[goal]]
figure = "bench_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_increments_per_hypothesis"
min = 1.0

[[goal]]
figure = "bench_dropped_increments"
max = 0

# Close-to-PID latency
[[goal]]
figure = "bench_max_pid_latency_cycles"
max = 64

[[goal]]
figure = "pid_latency_spread_cycles"
value = "bench_max_pid_latency_cycles - bench_min_pid_latency_cycles"
max = 0

# Outline at RTL freeze: 2,648.64 by 1,664.46 um, 53% at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 4409000
