# Transition at the lanes' clock pins against the lane's budget, one corner a session: EDGE_ODB, EDGE_CORNER, EDGE_REPORT
source flow/top/setup.tcl
source constraints/mpdtc_lane.clock_edge.sdc
set corner $::env(EDGE_CORNER)
set odb $::env(EDGE_ODB)
set lane_lib $::env(LANE_LIB_[string toupper $corner])
foreach file [list $odb $lane_lib] {
  if {![file readable $file]} { error "missing: $file" }
}

read_db $odb
read_corners [list $corner]
read_liberty -corner $corner $lane_lib
design_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Extracted parasitics once routed, placement estimates before
set spef [file rootname $odb]_$corner.spef
if {[info exists ::env(EDGE_SPEF)]} { set spef $::env(EDGE_SPEF) }
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set budget [dict get $clock_edge_budget $corner]
set lanes [lsort [lmap inst [find_macros] { if {[[$inst getMaster] getName] eq "mpdtc_lane"} { $inst getName } else continue }]]
if {[llength $lanes] != 4} { error "expected four lanes, found [llength $lanes]" }
set report [open $::env(EDGE_REPORT) w]
puts $report "Transition at the lanes' clk pins, corner $corner, [file tail $odb], $parasitics (ns)"
puts $report [format "%-8s %7s %7s %7s  %s" lane rise fall budget verdict]
set misses 0
foreach lane $lanes {
  set pin [get_pins $lane/clk]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set met [expr {max($rise, $fall) <= $budget}]
  if {!$met} { incr misses }
  puts $report [format "%-8s %7.3f %7.3f %7.3f  %s" $lane $rise $fall $budget [expr {$met ? "met" : "over"}]]
  puts [format "FIGURE lane_clock_edge_%s_%s_ns %.3f" $lane $corner [expr {max($rise, $fall)}]]
}
close $report
puts [read [set handle [open $::env(EDGE_REPORT)]]][close $handle]
if {$misses} {
  puts "LANE CLOCK EDGE OVER BUDGET at $misses lane pins ($corner)"
  exit 1
}
puts "LANE CLOCK EDGE MET ($corner)"
