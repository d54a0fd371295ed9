# Top-level limits from the specification
kind = "block"
kit = "sky130hd"

# Twice the 12,000-cell estimate of the top's own logic
cells = 24000

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# North edge, stream in and its ready
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# North edge, status out
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# South edge, switch command
[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Latency and candidate throughput, from port timing in the bench
[[goal]]
figure = "bench_sample_latency_cycles"
max = 1950

[[goal]]
figure = "bench_candidate_interval_cycles"
max = 12

# Outline at 45% utilization of the middle column, 4,353.90 x 1,088.00 um at RTL freeze, with 1% for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 4785000
