# Lane routing and finishing settings

# Global routing
# The lane routes on met1 to met4 only, and its coefficient and multiplier buses make most of the demand
# vertical (met2 and met4 about 2.5 times met1 and met3), so the vertical layers keep little spare capacity.
# Adjustments of 0.45 and more on met2 left an overflow of over 30,000 after the first pass. The detailed
# router's last violations were met1 shorts among dense cell pins where many long nets cross (295 of 351
# after its seventh pass, run lane-route-6), while global routing used 29% of met1, so met1 keeps half its
# capacity for pin access.
set layer_adjustments {met1 0.5 met2 0.1 met3 0.1 met4 0.1}
set congestion_iterations 15

# Setup repair on global routes works to a margin that covers the detailed routes' detours and extraction:
# setup fell by 0.15 ns from global route to the extracted routes (runs lane-grt-6 and lane-route-5).
set grt_setup_margin 0.2

# Antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# Detailed routing
# The router's last passes alternate between a pass over the tiles with markers, seconds long, and one
# over every tile, about 10 minutes in the lane. The lane's knot cleared by the thirteenth pass and
# the top's markers by the eleventh (runs lane-route-7 and top-route-6), and what was left then stayed.
set route_end_iteration 20

# Repair rounds on the detailed routes, and the margin of their electrical repair on extracted parasitics
set route_repair_rounds 4
set route_repair_margin 10
set route_repair_window 10.0
# Electrical repair in the rounds on the nets that the extracted parasitics put over a limit (flow/lib/reroute.tcl)
set route_repair_electrical extracted
set route_repair_buffer_family sky130_fd_sc_hd__buf

# Fill, decaps first
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Extraction rules of the kit, by corner
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules {slow max typical nom fast min}
