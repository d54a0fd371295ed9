# Lane partition limits from the specification
kind = "block"
kit = "sky130hd"

# Twice the 16,000-cell estimate
cells = 32000

# Lane share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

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

# Outline at 50% utilization, 772.34 x 1,055.36 um at RTL freeze, with 1% for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 824000
