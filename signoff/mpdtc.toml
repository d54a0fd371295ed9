include = "signoff/mpdtc.limits.toml"
design = "designs/mpdtc.json"
patience = 4

[files]
synth = "build/mpdtc/1_synth.v"
odb = "build/mpdtc/6_final.odb"
gds = "build/mpdtc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpdtc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpdtc.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "mpdtc_lane"
lef = "build/mpdtc_lane/mpdtc_lane.lef"
gds = "build/mpdtc_lane/6_final.gds"
lib = { slow = "build/mpdtc_lane/mpdtc_lane_slow.lib", typical = "build/mpdtc_lane/mpdtc_lane_typical.lib", fast = "build/mpdtc_lane/mpdtc_lane_fast.lib" }

# Port budgets that the specification's limits leave to the implementation

# Scan ports in the functional mode, where scan_en deselects them: the shift mode's share of the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 20

# Scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# With the synchronizer bypassed in shift, reset is a timed input
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

# Functional ports keep their budgets while they shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
output_ns = [0.0, 5.6]
load_ff = 20

# Clock, reset and test inputs: the driver alone
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"
