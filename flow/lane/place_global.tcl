# Lane global placement, then scan chains stitched by location
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lane/setup.tcl

open_stage $lane_dir/2_floorplan.odb
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A tie cell beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -density $place_density -timing_driven -routability_driven

stitch_scan_chains $scan_chains $scan_band_height $lane_dir/scan_chains.txt

# Supplies of the buffers that timing-driven placement added
global_connect

save_stage $lane_dir/3_1_gplace.odb
