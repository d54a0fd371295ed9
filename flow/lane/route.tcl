# Lane detailed routing
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lane/setup.tcl
source flow/lane/routing.tcl

open_stage $lane_dir/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Antenna repair on the detailed routes
# Repair at global route alone left 142 nets over the limit after the detailed router's detours (run
# lane-route-3). Diodes go in beside the gates that still break the rule, and the router connects them.
# Fill comes afterwards, so that the rows still have room for the diodes.
set antenna_round 0
while {[check_antennas -report_file $reports/route_antenna_$antenna_round.rpt] > 0 && $antenna_round < $route_antenna_rounds} {
  incr antenna_round
  set_boundary_dont_touch 0
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  set_boundary_dont_touch 1
  global_connect
  detailed_route -droute_end_iter $route_repair_iteration -output_drc $reports/route_drc_antenna_$antenna_round.rpt -verbose 1
}
check_antennas -report_file $reports/route_antenna.rpt

# Fill, decaps first. Fill cells hold only their supply rails on met1, which lie on the rails already
# drawn.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $lane_dir/5_route.odb
