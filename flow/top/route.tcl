# Top-level detailed routing
source flow/top/setup.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

save_stage $top_dir/5_route.odb
