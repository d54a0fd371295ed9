# Top-level antenna and electrical repair on the detailed routes
source flow/top/setup.tcl
source flow/lib/reroute.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_2_route.odb
read_lane_views
set ::clock_tree_built 1
read_constraints $flow_sdc
design_settings
global_routing_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set timing_check {expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0)}}
# Each round's extraction found the reduction's winner register 0.05 to 0.13 ns short again after setup
# repair had met it on estimates with no margin, so repair keeps 0.1 ns of margin.
set timing_repair {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
}

# A fourth round stopped twice in repair_design with RSZ-0074 (runs top-route-12 and top-route-13), after
# the third round's timing repair had found every net routed and set the parasitics source to detailed
# routing. The repair rounds now set placement in its place. The tool's part shows on the routed
# database alone: read_db 5_2_route.odb, read_liberty of the slow cells and the SRAM, repair_timing
# -hold, then repair_design stops on net2507 (a route to 1 of its 3 pin places). Without repair_timing,
# repair_design runs through.
repair_routes $top_dir $reports $route_repair_rounds {repair_top_antennas 1} $timing_check $timing_repair \
  $route_repair_margin $fill_cells $route_end_iteration $extraction_rules_dir $extraction_rules
check_antennas -report_file $reports/route_antenna_final.rpt

save_stage $top_dir/5_route.odb
