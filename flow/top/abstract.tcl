# Top-level abstract (LEF) or the timing view of one corner, from the routed database
# Each corner is written in a session of its own, as for the lane: with several loaded, the fast view gets
# the slow clock-to-output.
source flow/top/setup.tcl

set view $::env(VIEW)
set source $::env(TOP_VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $source

# The top routes on every metal layer, so each one is closed over the whole outline.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

# Kit and lane timing views of this corner, and the extracted parasitics beside the database
read_corners [list $view]
set lane_lib $::env(LANE_LIB_[string toupper $view])
if {![file exists $lane_lib]} { error "no lane timing view at $lane_lib" }
read_liberty -corner $view $lane_lib
set_parasitic_estimates

set spef [file rootname $source]_$view.spef
if {![file exists $spef]} { error "no parasitics at $spef" }
read_spef $spef
report_parasitic_annotation

set ::clock_tree_built 1
read_constraints flow/top/views.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.tmp
file rename -force $view_dir/${design}_$view.lib.tmp $view_dir/${design}_$view.lib
