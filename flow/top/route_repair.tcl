# Top-level antenna and electrical repair on the detailed routes
source flow/top/setup.tcl
source flow/lib/reroute.tcl
source flow/top/routing.tcl
open_stage $top_dir/5_2_route.odb
read_lane_views
set ::clock_tree_built 1
read_constraints $flow_sdc
design_settings
global_routing_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set timing_check {expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0)}}
# Each round's extraction found the reduction's winner register 0.05 to 0.13 ns short again after setup
# repair had met it on estimates with no margin, so repair keeps 0.1 ns of margin.
set timing_repair {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
}

# Markers left by the detailed route
# Over a lane the top has met5 alone, whose tracks run east to west, so a guide that steps north or south
# there has no track to take. The first detailed route of the release 1.2 build of the top (the lane of
# lane-route-18) ended at one met5 short over lane 2, where res_data[129] and res_data[133], from lane
# 3's pins to the column, crossed each other's track in wrong-way met5 jogs at x 2,899 to 2,981 um,
# y 73 to 94 um; the global route had put one such step on res_data[133] and one on
# res_data[128] (capacity 0, usage 1, in its congestion report) and the router's passes left it. The
# repair rounds route again only the nets whose pins change, so the nets of every marker lose their wires
# here and are routed again from new guides, taken with every other net in place.
proc marker_nets {report} {
  set names [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VPWR VGND}} { dict set names $name 1 }
    }
  }
  close $file
  return [dict keys $names]
}
proc reroute_marker_nets {block report label} {
  set nets {}
  foreach name [marker_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$label: the router's report names net $name, which the database does not hold" }
    lappend nets $net
  }
  if {![llength $nets]} {
    puts "$label: no marker"
    return
  }
  puts "$label: [llength $nets] nets on the markers route again: [join [lmap net $nets { $net getName }] {, }]"
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter $::route_end_iteration -output_drc $::reports/route_markers_drc.rpt -verbose 1
}
reroute_marker_nets [ord::get_db_block] $reports/route_drc.rpt "Detailed route markers"

# A fourth round stopped twice in repair_design with RSZ-0074 (runs top-route-12 and top-route-13), after
# the third round's timing repair had found every net routed and set the parasitics source to detailed
# routing. The repair rounds now set placement in its place. The tool's part shows on the routed
# database alone: read_db 5_2_route.odb, read_liberty of the slow cells and the SRAM, repair_timing
# -hold, then repair_design stops on net2507 (a route to 1 of its 3 pin places). Without repair_timing,
# repair_design runs through.
repair_routes $top_dir $reports $route_repair_rounds {repair_top_antennas 1} $timing_check $timing_repair \
  $route_repair_margin $fill_cells $route_end_iteration $extraction_rules_dir $extraction_rules

# Gates over the antenna limit after the rounds
# Antenna repair judges a net on its global route, the check on its detailed route. In the fourth round of
# run top-route-20 antenna repair found 1 violation where the check had found 2 nets, and the round left
# net3481 (place3481, a buf_16, to place3480/A, a buf_4, 663 um east through the middle column) with a
# met5 side-area ratio of 4,209 against 4,026; sign-off's antenna check failed the top on it (6,329). A
# diode beside the gate, tried on that database, raised the allowed ratio to 4,199 alone, since the
# driver's own diffusion already counts, and the net routed again came to 6,246. The ratio is the wire's
# side area over the gate area, so each cell whose gate the check still puts over the limit takes the
# strongest master of its family here (buf_4 to buf_16: 6 times the gate area), placed with every other
# cell locked, and its nets are routed again.
proc antenna_gates {report} {
  set gates {}
  set file [open $report]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [list $net $pin] ni $gates} { lappend gates [list $net $pin] }
  }
  close $file
  return $gates
}
proc strongest_master {master_name} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> family size]} { return "" }
  set best ""
  set best_size $size
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> other other_size] || $other ne $family} continue
      if {$other_size > $best_size} {
        set best [$master getName]
        set best_size $other_size
      }
    }
  }
  return $best
}
proc size_up_gates {block gates} {
  set resized 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} { error "antenna report names $pin_name on $net_name, which the database does not hold" }
    set old [[$inst getMaster] getName]
    set new [strongest_master $old]
    if {$new eq ""} {
      puts "Antenna gates: $pin_name on $net_name, no stronger master than $old"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    puts "Antenna gates: $pin_name on $net_name, $old to $new"
    incr resized
  }
  return $resized
}
check_antennas -report_file $reports/route_antenna_rounds.rpt
set gates [antenna_gates $reports/route_antenna_rounds.rpt]
if {[llength $gates]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  set snapshot [placement_snapshot $block]
  global_route -start_incremental
  size_up_gates $block $gates
  place_and_route_changes $block $snapshot "Antenna gates" $fill_cells $route_end_iteration $reports/route_antenna_gates_drc.rpt
} else {
  puts "Antenna gates: none over the limit after the rounds"
}
check_antennas -report_file $reports/route_antenna_final.rpt

save_stage $top_dir/5_route.odb
