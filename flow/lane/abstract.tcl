# Lane abstract (LEF) or the timing view of one corner
# Each corner is written in a session of its own: with several loaded, the fast view gets the slow clock-to-output.
source flow/lib/kit.tcl
source flow/lane/setup.tcl

set view $::env(VIEW)
read_db $::env(LANE_VIEW_SOURCE)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $lane_dir/$design.lef.tmp
  file rename -force $lane_dir/$design.lef.tmp $lane_dir/$design.lef
  exit
}

read_corners [list $view]
set_parasitic_estimates
read_constraints flow/lane/views.sdc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $lane_dir/${design}_$view.lib.tmp
file rename -force $lane_dir/${design}_$view.lib.tmp $lane_dir/${design}_$view.lib
