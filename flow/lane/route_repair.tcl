# Lane antenna and electrical repair on the detailed routes
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reroute.tcl
source flow/lib/route_eco.tcl
source flow/lane/setup.tcl
source flow/lane/clock.tcl
source flow/lane/routing.tcl

open_stage $lane_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set antenna_repair {
  set_boundary_dont_touch 0
  repair_antennas $diode_cell -diode_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  set_boundary_dont_touch 1
}
# Nets named as the cell that drives them (the scan-enable tree's) can not stand in a parasitics file or a
# Verilog netlist beside the cells, so they get a suffix.
rename_nets_like_cells [ord::get_db_block]

# Setup as func times it, with scan_en held at 0, and hold with scan_en free: the number of corners and
# checks that fail
set timing_check {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  expr {($setup < 0) + ([sta::worst_slack -min] < 0)}
}
set timing_repair {
  repair_setup_functional 0.0
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
}
repair_routes $lane_dir $reports $route_repair_rounds $antenna_repair $timing_check $timing_repair $route_repair_margin \
  $fill_cells $route_end_iteration $extraction_rules_dir $extraction_rules
check_antennas -report_file $reports/route_antenna_final.rpt

save_stage $lane_dir/5_route.odb
