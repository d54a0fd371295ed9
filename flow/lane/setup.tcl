# Lane partition settings, by stage of the flow
set design mpdtc_lane
set lane_dir $::env(LANE_DIR)
set reports $lane_dir/reports
set flow_sdc flow/lane/lane.sdc
set_thread_count $::env(THREADS)

# Floorplan
# 380 rows of 2.72 um give the strip's height of 1,033.6 um, and the width follows the area.
set core_rows 380
set core_utilization 0.50
# Scan, taps and repair buffers come on top of the synthesized area.
set cell_growth 1.10
set core_margin 10.0
set sram_halo 8.0
set tap_distance 14

# Pins, north to south on the inner (east) edge
set pin_layer met3
# Pins close together keep the datapath short in the vertical direction, where met2 is the scarce layer.
set pin_pitch 3.4
set pin_group_gap 20.4
set pin_groups {
  {bcast_valid bcast_addr[*] bcast_data[*]}
  {cand_valid cand_data[*]}
  {clk rst_n scan_en}
  {res_valid res_data[*]}
  {scan_in[*] scan_out[*]}
}

# Power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch_vertical 54.4
set strap_pitch_horizontal 54.4
# The top's met5 pairs in the lane's coordinates (the lane's die stands on the top's core edge)
set top_met5_width 3.2
set top_met5_pitch 54.4
set top_met5_ground_offset 0.2
set top_met5_power_offset 7.0

# Routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# Placement
# Cells spread over the space south of the bank rather than packing beside the pins.
set place_density 0.40
set scan_chains 2
set scan_band_height 27.2
