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
