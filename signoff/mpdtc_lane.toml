include = "signoff/mpdtc_lane.limits.toml"
design = "designs/mpdtc_lane.json"
patience = 4

[files]
synth = "build/mpdtc_lane/1_synth.v"
odb = "build/mpdtc_lane/6_final.odb"
gds = "build/mpdtc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpdtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpdtc_lane.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
