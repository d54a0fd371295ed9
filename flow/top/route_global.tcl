# Top-level global routing, repair on routed parasitics and antenna repair
source flow/top/setup.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl
source flow/lib/implant.tcl
open_stage $top_dir/4_cts.odb
read_lane_views
set ::clock_tree_built 1
read_constraints $flow_sdc
design_settings
# Extraction gave long nets up to 10% more slew than the global-route estimate that repair works on:
# both coefficient SRAMs' din0[9] came to 1.65 ns against the SDC's 1.5 ns in the first routing of the
# per-lane clock branches, and the repair rounds on detailed routes never saw it. Repair here aims at 1.2 ns.
set_max_transition 1.2 [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set lane_names [lmap inst [find_macros] { if {[[$inst getMaster] getName] eq "mpdtc_lane"} { $inst getName } else continue }]
set sram_names [lmap inst [find_macros] { if {[string match sky130_sram_* [[$inst getMaster] getName]]} { $inst getName } else continue }]

# Layers
close_lane_interiors
block_strap_tracks met5
global_routing_settings

# The overflow that remains is left to the detailed router and shows in the congestion report.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage $reports grt_before_repair

# Repair on routed parasitics, then legal placement and rerouting of the nets it moved
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $grt_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
# Buffers that repair puts on the wires across lanes 1 and 2 stand where no row is. Legalization moves
# them to the nearest rows, up to a lane's width (1,772 sites) away.
# Cells that the flow itself adds or changes come inside the incremental session, so that the router
# hears of their nets.
# Each legalization also pads the cells that would form an implant notch with a neighbour (the npc.2
# marker of runs top-route-6 and top-route-7 was such a pair, placed before routing).
proc reroute_repaired {report {changes {}}} {
  global_route -start_incremental
  uplevel #0 $changes
  detailed_placement -max_displacement {2000 400}
  separate_implant_notches "Global route" $::top_dir 3 {detailed_placement -max_displacement {2000 400}}
  global_route -end_incremental -congestion_report_file $report -allow_congestion
}
reroute_repaired $reports/grt_congestion_repair.rpt
reroute_repaired $reports/grt_congestion_crossing.rpt strengthen_crossing_sinks

# Antennas, with the diodes' supplies
repair_top_antennas $antenna_iterations

# The diodes load the nets again: the lane had 265 pins over the slew limit after antenna repair, where
# repair had left none (run lane-grt-5), and its setup fell by 0.27 ns (run lane-grt-7). A second
# electrical and setup repair follows, the sinks of any new buffer on a crossing net are made strong
# again, and antenna repair runs on the rerouted nets.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $grt_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
reroute_repaired $reports/grt_congestion_repair2.rpt
reroute_repaired $reports/grt_congestion_crossing2.rpt strengthen_crossing_sinks
repair_top_antennas $antenna_iterations
# Antenna repair legalizes its diodes, which can bring cells together again.
reroute_repaired $reports/grt_congestion_implant.rpt
check_antennas -report_file $reports/grt_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $reports grt
report_clock_tree $reports/grt_clock.txt

save_stage $top_dir/5_1_grt.odb
