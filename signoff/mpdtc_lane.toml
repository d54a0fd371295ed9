include = ["signoff/mpdtc_lane.limits.toml", "signoff/mpdtc_lane.sources.toml"]
design = "designs/mpdtc_lane.json"
patience = 4

[files]
synth = "build/mpdtc_lane/1_synth.v"
odb = "build/mpdtc_lane/6_final.odb"
gds = "build/mpdtc_lane/6_final.gds"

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
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL only declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["bcast_data[18]", "bcast_data[19]", "bcast_data[20]", "bcast_data[21]", "bcast_data[22]",
         "bcast_data[23]", "bcast_data[24]", "bcast_data[25]", "bcast_data[26]", "bcast_data[27]"]
reason = "bits 27 to 18 of broadcast word 26 carry extrap_ceiling, which the frozen lane does not decode; the planned lane change clamps the extrapolated length with it"
