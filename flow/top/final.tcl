# Top-level final database, DEF and netlist, then extracted timing
source flow/top/setup.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl
source flow/lib/reroute.tcl
source flow/lib/route_eco.tcl
source flow/lib/implant.tcl
open_stage $top_dir/5_route.odb
read_lane_views

set block [ord::get_db_block]
set lane_names [lmap inst [find_macros] { if {[[$inst getMaster] getName] eq "mpdtc_lane"} { $inst getName } else continue }]
set sram_names [lmap inst [find_macros] { if {[string match sky130_sram_* [[$inst getMaster] getName]]} { $inst getName } else continue }]

# The clock tree's own buffers drive nets of their own names, which a Verilog netlist can not hold beside
# the instances, so those nets get a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# Last electrical violations, with the lanes still closed to the router
set ::clock_tree_built 1
read_constraints $flow_sdc
design_settings
global_routing_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
fix_electrical_on_routes $top_dir $reports $extraction_rules_dir $extraction_rules $fill_cells $route_end_iteration \
  sky130_fd_sc_hd__buf
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# The obstructions over the lanes served the routers only; the lanes' own abstracts stand for them from here.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

check_placement -verbose
# Implant notches between abutting cells, reported only: the route ECO's cells are placed after the
# global-route stage's padding, and sign-off's drc judges them.
separate_implant_notches "Final" $top_dir 0

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $top_dir/6_final.odb
write_def $top_dir/6_final.def.tmp
file rename -force $top_dir/6_final.def.tmp $top_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $top_dir/6_final.v

# Parasitics at each corner
define_process_corner -ext_model_index 0 X
foreach {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $top_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/6_final_$corner.spef
}

set ::clock_tree_built 1
read_constraints $flow_sdc
report_stage $reports final
report_clock_tree $reports/final_clock.txt
check_antennas -report_file $reports/final_antenna.rpt
tee -file $reports/final_area.txt {report_design_area}
