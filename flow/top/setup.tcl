# Top-level settings, by stage of the flow
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set design mpdtc
set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set flow_sdc $::env(TOP_SDC)
set_thread_count $::env(THREADS)

# Floorplan
# The middle column holds the top's cells and both SRAMs at 45%. Scan flops, ties, taps and repair
# buffers come on top of the synthesized area.
set column_utilization 0.45
# The column followed the area up to release 1.1 and is now held at that width, since the gated RTL of
# release 1.2 is smaller and the outline stays.
set frozen_column 1133.94
set cell_growth 1.10
set channel 40.0
# A strip of rows at the west end holds the buffers of the west-end pins, whose wires would otherwise
# run 1.5 mm over lanes 0 and 1 before the first place for a cell. It is 44 sites wide, so its rows
# stay over 14 um beside lane 0's halo and get taps.
set port_strip [expr {44 * 0.46}]
set sram_gap 60.0
set sram_side 40.0
set macro_halo 5.0
set tap_distance 14

# Pins
set north_pin_pitch 6.9
set south_pin_pitch 4.6
set west_pin_pitch 4.08

# Power grid, met4 straps in the middle column and the port strip
source flow/top/grid.tcl
set met4_width 1.6
set met4_pitch 27.14

# Placement
set place_density 0.55
set scan_chains {8 9}

# Lane timing views
# Without them the lane is a bare outline and no path into or out of it is timed.
proc read_lane_views {} {
  set ::lane_views [expr {[file exists $::env(LANE_LIB_SLOW)] && [file exists $::env(LANE_LIB_FAST)]}]
  if {!$::lane_views} {
    puts "No lane timing views: paths into and out of the lanes are not timed"
    return
  }
  read_liberty -corner slow $::env(LANE_LIB_SLOW)
  read_liberty -corner fast $::env(LANE_LIB_FAST)
}

# Design settings, once the design is loaded
# The flow adds no cell that synthesis may not use. Long wires at the top run on met3 and above, so
# signals are estimated on met3 rather than the platform's met1.
proc design_settings {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_parasitic_estimates
  set_wire_rc -signal -layer met3
}
