include = ["signoff/mpdtc.limits.toml", "signoff/mpdtc.sources.toml"]
design = "designs/mpdtc_eco.json"
patience = 4

# Folder of the changed lane's abstract and timing views
[vars]
lane_views = "build/mpdtc_lane_eco"

# The frozen top with the changed lane's views: its own netlist is the frozen one, and the GDS
# holds the changed lane's
[files]
synth = "build/mpdtc/1_synth.v"
odb = "build/mpdtc_eco/6_final.odb"
gds = "build/mpdtc_eco/6_final.gds"

# No [frozen] table: the top's database is the frozen top's own final database, copied by make top-eco,
# and the command refuses a start that is the final layout itself ("frozen.start is the final layout
# itself", run lane-eco-7). What changes at this level is the lanes' GDS and views.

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
lef = "$lane_views/mpdtc_lane.lef"
gds = "build/mpdtc_lane_eco/6_final.gds"
lib = { slow = "$lane_views/mpdtc_lane_slow.lib", typical = "$lane_views/mpdtc_lane_typical.lib", fast = "$lane_views/mpdtc_lane_fast.lib" }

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

# SRAM pins
# The SRAM view's 0.04 ns transition limit on address and mask pins is below what any cell of the kit
# drives into them, so these pins are held to the SDC's max transition instead.
[[timing.macro_pin]]
name = ["u_coef.u_table_a.u_macro/addr0*", "u_coef.u_table_a.u_macro/wmask0*",
        "u_coef.u_table_b.u_macro/addr0*", "u_coef.u_table_b.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no cell of the kit; the pins are held to the SDC's max transition"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_reset_sync, whose output resets the top's registers and the lanes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every reset pin from rst_n and holds it steady while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL only declares the scan ports and ties scan_out low"
