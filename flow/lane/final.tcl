# Lane final database, DEF and netlist, then extracted timing
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reroute.tcl
source flow/lib/route_eco.tcl
source flow/lane/setup.tcl
source flow/lane/clock.tcl
source flow/lane/routing.tcl

open_stage $lane_dir/5_route.odb
rename_nets_like_cells [ord::get_db_block]

# Last electrical violations
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The lane change takes its slew and capacitance misses in its own rounds (flow/lane/eco.tcl) and sets
# ROUTE_ECO to 0: on its database this route ECO's detailed route stopped at 40 markers that no later
# pass removed (run lane-eco-1).
if {[info exists ::env(ROUTE_ECO)] && !$::env(ROUTE_ECO)} {
  puts "Route ECO: not run (ROUTE_ECO is 0)"
} else {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  # Nets within 2% of a limit count as over it. The report of violators leaves out a pin whose slack
  # rounds to zero: run lane-repair-2 ended with u_datapath.g_mult[0].u_mult.sum_2[32]'s flop driving
  # 107.1 fF against its 107.1 fF limit, which the rounds and this stage passed and sign-off's
  # electrical check failed. The route ECO's own parser (flow/lib/route_eco.tcl) takes violators only,
  # so the stage reads the worst pins of each check here and gives the ECO every net at or above 98% of
  # its limit.
  rename violating_net_ratios violating_net_ratios_only
  proc violating_net_ratios {report} {
    report_check_types -max_slew -max_capacitance -max_count 500 -digits 5 > $report.near
    set file [open $report.near]
    set text [read $file]
    close $file
    set ratios [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit actual]} continue
      if {$limit <= 0 || $actual < 0.98 * $limit} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "Route ECO: $name is a port, left as it is"
        continue
      }
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      set ratio [expr {double($actual) / $limit}]
      if {![dict exists $ratios $net] || [dict get $ratios $net] < $ratio} { dict set ratios $net $ratio }
    }
    puts "Route ECO: [dict size $ratios] nets at or above 98% of a slew or capacitance limit"
    return $ratios
  }
  fix_electrical_on_routes $lane_dir $reports $extraction_rules_dir $extraction_rules $fill_cells $route_end_iteration \
    sky130_fd_sc_hd__buf
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $lane_dir/6_final.odb
write_def $lane_dir/6_final.def.tmp
file rename -force $lane_dir/6_final.def.tmp $lane_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $lane_dir/6_final.v

# Parasitics at each corner
define_process_corner -ext_model_index 0 X
foreach {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $lane_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $lane_dir/6_final_$corner.spef
}

set ::clock_tree_built 1
read_constraints $flow_sdc
report_stage $reports final
report_functional_setup $reports final
report_clock_tree $reports/final_clock.txt
report_clock_branches $reports/final_clock_branches.txt
check_antennas -report_file $reports/final_antenna.rpt
tee -file $reports/final_area.txt {report_design_area}
