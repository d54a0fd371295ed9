# Lane abstract (LEF) or the timing view of one corner
# Each corner is written in a session of its own: with several loaded, the fast view gets the slow clock-to-output.
source flow/lib/kit.tcl
source flow/lane/setup.tcl

set view $::env(VIEW)
set source $::env(LANE_VIEW_SOURCE)
read_db $source

if {$view eq "lef"} {
  write_abstract_lef $lane_dir/$design.lef.tmp
  file rename -force $lane_dir/$design.lef.tmp $lane_dir/$design.lef
  exit
}

read_corners [list $view]
set_parasitic_estimates

# A routed database brings its extracted parasitics and a built tree; a placed one is timed on estimates
# with ideal clocks.
set spef [file rootname $source]_$view.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints flow/lane/views.sdc
} else {
  read_constraints flow/lane/views.sdc
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $lane_dir/${design}_$view.lib.tmp
file rename -force $lane_dir/${design}_$view.lib.tmp $lane_dir/${design}_$view.lib
