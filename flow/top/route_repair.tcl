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
set timing_repair {
  repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
}
repair_routes $top_dir $reports $route_repair_rounds {repair_top_antennas 1} $timing_check $timing_repair \
  $route_repair_margin $fill_cells $route_end_iteration $extraction_rules_dir $extraction_rules
check_antennas -report_file $reports/route_antenna_final.rpt

save_stage $top_dir/5_route.odb
