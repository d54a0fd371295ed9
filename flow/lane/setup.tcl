# Lane partition settings, by stage of the flow
set design mpdtc_lane
set lane_dir $::env(LANE_DIR)
set reports $lane_dir/reports
set flow_sdc flow/lane/lane.sdc
set_thread_count $::env(THREADS)

# Floorplan
# 380 rows of 2.72 um give the strip's height of 1,033.6 um. The width followed the area at 50% up to
# release 1.1 and is now held there, since the gated RTL of release 1.2 is smaller and the outline stays.
set core_rows 380
set core_utilization 0.50
set frozen_core_width 752.10
# Scan, taps and repair buffers come on top of the synthesized area.
set cell_growth 1.10
set core_margin 10.0
set sram_halo 8.0
set tap_distance 14

# Pins, north to south on the inner (east) edge
set pin_layer met3
# The top reaches the pins of lanes 0 and 3 across lanes 1 and 2 on met5 alone, one 3.4 um met5 track a
# net. At a 3.4 um pitch the 104 pins took every met5 track over the 418 um of the pin edge that they
# held, the crossing nets had to spread north and south in the 40 um channels, and the top's detailed
# routing left 4,073 violations there (run top-route-3). At 6.8 um every second track stays free. The
# groups follow each other without a gap, so that the 104 pins take 700 um from the core's north edge.
# Pin centres lie on the top's met5 tracks, which come every 3.4 um from 2.38 um above the lane's die
# edge (the top's tracks from 1.7 um, the lane's die at 16.32 um), and on the lane's met3 tracks.
set pin_pitch 6.8
set pin_group_gap 6.8
set pin_track_pitch 3.4
set pin_track_offset 2.38
# The pin edge's strip on met3, as deep as the top's reach into the lane, is closed to the lane's own
# wires except at each pin, so that the abstract's obstructions are the same from placement to routing.
set pin_strip_depth 1.2
set pin_window 0.6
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
# the lane's die edge and every 108.8 um from there, on every second place of this 54.4 um pitch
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

# The pin nets, from each signal pin to its boundary buffer and diode, are left alone by repair. Antenna
# repair may still need to put a diode on one, so it lifts the mark for its run.
proc set_boundary_dont_touch {value} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    [$bterm getNet] setDoNotTouch $value
  }
}
