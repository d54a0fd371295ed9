include = ["signoff/mpdtc_lane.limits.toml", "signoff/mpdtc_lane.sources.toml"]
design = "designs/mpdtc_lane_eco.json"
patience = 4

# The lane change on the frozen routed lane; files.synth is the changed RTL synthesized anew
[files]
synth = "build/mpdtc_lane_eco/1_synth.v"
odb = "build/mpdtc_lane_eco/6_final.odb"
gds = "build/mpdtc_lane_eco/6_final.gds"

[frozen]
start = "build/mpdtc_lane/6_final.odb"
keep = ["ports", "pins", "outline", "placement"]
# On the gated lane of release 1.2 the patch moves 43 loads of the length register's outputs to the
# new clamp and removes no cell (run lane-eco-19: "ECO cells removed: 0"), so nothing of the frozen lane
# is excepted. In releases 1.0 and 1.1 ten buffers behind the register (place1602 to place1611)
# were left without loads and removed, and were listed here.
except = []

# The change's own target: at most twice the estimate of about 80 added cells
[[goal]]
figure = "cells_added"
max = 160

# Samples back to back at the lane's ports, as the top deals them in a sustained workload
[power]
workload = "test=dealt"

[[mode]]
name = "func"
sdc = ["constraints/mpdtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpdtc_lane.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Lane port budgets, as the constraints set them
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 200

# The SRAM's own 0.04 ns limit on its address and mask pins is below what any cell of the kit drives
# at that load, so these pins are held to the constraints' 1.5 ns bound instead.
[[timing.macro_pin]]
name = ["u_bank.u_macro/addr0*", "u_bank.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no cell of the kit; the pins are held to the SDC's max transition"

# The unused read port's address is tied low and its chip select high, so its address pins never
# change; a tie cell drives them at 0.083 ns at ff (run lane-route-3), against the same 0.04 ns limit.
[[timing.macro_pin]]
name = ["u_bank.u_macro/addr1*"]
reason = "the unused read port's address pins are tied low with the port deselected, and no cell of the kit meets the view's 0.04 ns transition limit; they are held to the SDC's max transition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and the ceiling register's flops are stitched into the chains by the ECO, so the RTL only declares the scan ports and ties scan_out low"
