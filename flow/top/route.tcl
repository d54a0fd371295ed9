# Top-level detailed routing
source flow/top/setup.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# Fill before routing: the decaps hold mcon and li1 shapes inside the cell, which a wire already routed
# over their place would meet. The repair rounds take it out and put it back around their own edits.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

check_antennas -report_file $reports/route_antenna.rpt

save_stage $top_dir/5_2_route.odb
