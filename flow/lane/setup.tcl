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
# The bank's met5 supply straps, midway between the top's met5 pairs, which lie 0.2 to 10.2 um above
# the lane's die edge and every 54.4 um from there
set sram_strap_width 3.2
set sram_strap_pitch 54.4
set sram_strap_power_offset 27.4
set sram_strap_ground_offset 34.2

# Routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# Placement
# The rectangle north of the bank holds the cells at about 42%.
set place_density 0.45
set scan_chains 2
set scan_band_height 27.2
