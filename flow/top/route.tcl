# Top-level detailed routing
source flow/top/setup.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Antenna repair on the detailed routes, as in the lane, with fill afterwards so that the rows still
# have room for the diodes. Fill cells hold only their supply rails on met1, on the rails already drawn.
set antenna_round 0
while {[check_antennas -report_file $reports/route_antenna_$antenna_round.rpt] > 0 && $antenna_round < $route_antenna_rounds} {
  incr antenna_round
  repair_top_antennas 1
  detailed_route -droute_end_iter $route_repair_iteration -output_drc $reports/route_drc_antenna_$antenna_round.rpt -verbose 1
}
check_antennas -report_file $reports/route_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $top_dir/5_route.odb
