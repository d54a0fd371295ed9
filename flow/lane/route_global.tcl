# Lane global routing, repair on routed parasitics and antenna repair
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lane/setup.tcl
source flow/lane/clock.tcl
source flow/lane/routing.tcl

open_stage $lane_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree's root nets come with a double-spacing rule, which the router drops one net at a time when
# congested, each time starting its overflow iterations again. They are routed at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The overflow that remains is left to the detailed router and shows in the congestion report.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage $reports grt_before_repair

# Legal placement of what repair moved or added, and rerouting of its nets
proc reroute_repaired {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report -allow_congestion
}

# Antenna repair with diodes alone, and the diodes' supplies
# Jumpers change layers in the global routes, which the detailed router need not follow: with 327 jumpers
# at global route, 151 nets broke the rule after detailed routing where global routing had left none
# (run lane-route-5).
proc repair_lane_antennas {} {
  set_boundary_dont_touch 0
  repair_antennas $::diode_cell -diode_only -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin -allow_congestion
  set_boundary_dont_touch 1
  global_connect
}

# Repair on routed parasitics
# With no margin, 1,253 pins at the slow corner were over the 1.5 ns slew limit after detailed routing,
# whose detours and extracted parasitics add to the global route's estimate (run lane-route-3).
repair_design -slew_margin 20 -cap_margin 20
repair_setup_functional $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
reroute_repaired $reports/grt_congestion_repair.rpt
repair_lane_antennas

# The diodes of antenna repair load the nets again: 265 pins were over the slew limit after it, where
# repair had left none (run lane-grt-5), and 1,600 diodes took setup from +0.078 to -0.191 ns (run
# lane-grt-7). A second electrical and setup repair follows, then antenna repair again on the nets that
# it rerouted.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_setup_functional $grt_setup_margin
reroute_repaired $reports/grt_congestion_repair2.rpt
repair_lane_antennas
check_antennas -report_file $reports/grt_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $reports grt
report_functional_setup $reports grt
report_clock_tree $reports/grt_clock.txt

save_stage $lane_dir/5_1_grt.odb
