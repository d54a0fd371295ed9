# Top-level placement: global placement, scan chains, electrical repair and legal placement
source flow/top/setup.tcl
source flow/top/scan.tcl
open_stage $top_dir/2_floorplan.odb
read_lane_views
read_constraints $flow_sdc
design_settings

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Ties and chains
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/HI
stitch_top_chains $scan_chains $reports/scan_chains.txt

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Legal placement
# A tie cell beside some cells breaks the well rule npc.2, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Electrical repair on the legal positions
# Nets to lanes 0 and 3 cross a lane or channel where no buffer can stand, and legalization moves
# the buffers meant for them by up to the lane's width, so their drivers are checked again here.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $top_dir/3_place.odb
source flow/top/report.tcl
