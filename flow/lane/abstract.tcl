# Lane abstract (LEF) or the timing view of one corner
# Each corner is written in a session of its own: with several loaded, the fast view gets the slow clock-to-output.
source flow/lib/kit.tcl
source flow/lane/setup.tcl

set view $::env(VIEW)
set source $::env(LANE_VIEW_SOURCE)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $lane_dir}]
file mkdir $view_dir
read_db $source

if {$view eq "lef"} {
  write_abstract_lef $view_dir/$design.lef.tmp
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

read_corners [list $view]
set_parasitic_estimates

# A routed database brings its extracted parasitics; a database with its tree built is timed on placement
# estimates with propagated clocks, so that the view carries the tree's insertion delay; a placed one has
# ideal clocks.
set spef [file rootname $source]_$view.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints flow/lane/views.sdc
} elseif {[llength [get_cells -quiet -hierarchical clkbuf_*]]} {
  set ::clock_tree_built 1
  read_constraints flow/lane/views.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_constraints flow/lane/views.sdc
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.tmp
file rename -force $view_dir/${design}_$view.lib.tmp $view_dir/${design}_$view.lib
