# Top-level detailed routing
source flow/top/setup.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# Fill before routing: the decaps hold mcon and li1 shapes inside the cell, which a wire already routed
# over their place would meet. With fill in place, diodes can not be added after detailed routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Antennas on the detailed routes
# Antenna repair after detailed routing, with a second detailed route for the diodes, was tried: the
# second route rerouted every net, 13,721 violations after its first pass against 21 at the end of the
# first route (run lane-route-4), so it would cost a whole route more. The nets that the detailed
# router's detours take over the limit are reported.
check_antennas -report_file $reports/route_antenna.rpt

save_stage $top_dir/5_route.odb
