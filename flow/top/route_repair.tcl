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
# Setup repair in the rounds times its nets on wire-load models, and each round's extraction found the
# reduction's winner register 0.05 to 0.13 ns short again after repair had met it with no margin. A
# fourth round, needed only for that, ended in RSZ-0074 (a net whose global route repair could not
# rebuild after the third round's detailed route), twice. Repair therefore keeps 0.1 ns of margin,
# and the rounds stop at three.
set timing_repair {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
}
set top_repair_rounds 3
repair_routes $top_dir $reports $top_repair_rounds {repair_top_antennas 1} $timing_check $timing_repair \
  $route_repair_margin $fill_cells $route_end_iteration $extraction_rules_dir $extraction_rules
check_antennas -report_file $reports/route_antenna_final.rpt

save_stage $top_dir/5_route.odb
