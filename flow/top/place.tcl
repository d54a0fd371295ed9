# Top-level placement: global placement, scan chains, electrical repair and legal placement
source flow/top/setup.tcl
source flow/top/scan.tcl
open_stage $top_dir/2_floorplan.odb
read_lane_views
read_constraints $flow_sdc
design_settings

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Reset synchronizer at the column's west edge
# Placed beside the reset pin at the west end, its two registers hung on a leaf of the register tree that
# crossed lanes 0 and 1 from the column, with 761 ps of clock slew at tt (run top-route-3). They move to
# the column's west edge, level with the pin, and the reset input crosses the lanes to them instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_edges [lsort -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpdtc_lane"} continue
  [$inst getBBox] xMax
}]]
set column_x0 [lindex $lane_edges 1]
set reset_y [[[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox] yMin]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_reset_sync.*} [$inst getName]]} continue
  $inst setLocation [expr {$column_x0 + round(($macro_halo + 10.0 + 5.0 * $moved) * $dbu)}] $reset_y
  incr moved
}
if {$moved != 2} { error "expected the two registers of u_reset_sync, found $moved" }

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
