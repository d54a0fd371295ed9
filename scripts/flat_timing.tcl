# Flat timing of the top level with its four lanes, one corner and one mode per session (OpenSTA)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set reports $::env(FLAT_REPORTS)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set libs [dict create slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]
set sdc constraints/mpdtc.$mode.sdc
file mkdir $reports
set prefix $reports/${mode}_$corner

# Every input must exist, so that nothing is timed against a missing view
set inputs [list [dict get $libs $corner] $::env(SRAM_LIB) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $sdc]
if {!$estimate || $::env(FLAT_TOP_SPEF) ne ""} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || ![file size $file]} {
    puts "FAIL missing or empty: $file"
    exit 1
  }
}

# Views and netlists
# The top's netlist holds the lanes as instances only, so they link to the module of the lane's netlist.
read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mpdtc
foreach lane $lanes {
  if {[get_cells -quiet $lane/*] eq ""} {
    puts "FAIL $lane did not link to the lane netlist"
    exit 1
  }
}

# Parasitics, the top's and each lane's under its instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# Constraints
# Routed data has its clock trees, so the clocks are propagated, and the port budgets count from the
# mean arrival at the registers. Placed data has none, so its clocks stay ideal.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Annotation: every net with a load must carry parasitics
source scripts/annotation.tcl
lassign [unannotated_drivers] annotation unannotated
set channel [open $prefix.annotation.rpt w]
puts $channel $annotation
puts $channel "Unannotated drivers with loads: [llength $unannotated]"
puts $channel [join $unannotated "\n"]
close $channel

# Clock insertion from the clk port, by group of sinks: the top's registers and SRAMs, each lane's registers and
# the lanes' SRAMs, each sink at the mean of its early and late arrival (the measure of the port budgets)
set group_failures {}
set lane_sink_pattern {^(u_lane[0-9])/}
if {[info exists ::env(FLAT_BAD_GROUP)]} {
  # Damaged input for the check's own test: lane sinks that are named wrongly
  set lane_sink_pattern {^(u_lnae[0-9])/}
}
if {!$estimate && $mode eq "func"} {
  lassign [::clock_arrival::measure clk] name sinks means
  set groups [dict create]
  dict for {pin corners} $sinks {
    set pin_name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
    set in_lane [regexp $lane_sink_pattern $pin_name -> lane]
    if {[string match sky130_sram_* $cell]} {
      set group [expr {$in_lane ? "lane SRAM clock pins" : "top SRAM clock pins"}]
    } elseif {$in_lane} {
      set group "$lane registers"
    } else {
      set group "top registers"
    }
    dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  set expected [list "top registers" "top SRAM clock pins" {*}[lmap lane $lanes { string cat $lane " registers" }] \
    "lane SRAM clock pins"]
  set group_means [dict create]
  set channel [open $prefix.clock.rpt w]
  puts $channel "Clock insertion from the clk port, mode $mode, corner $corner, extracted parasitics (ns)"
  puts $channel [format "%-18s %6s %8s %8s %8s %8s" sinks count mean min max spread]
  foreach group $expected {
    if {![dict exists $groups $group]} {
      lappend group_failures "no clock sinks among the $group"
      continue
    }
    set times [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-18s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $mean [lindex $times 0] \
      [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    set label [string map {" " _} $group]
    puts [format "FIGURE flat_clock_%s_mean_%s_ns %.3f" $label $corner $mean]
    puts [format "FIGURE flat_clock_%s_spread_%s_ns %.3f" $label $corner [expr {[lindex $times end] - [lindex $times 0]}]]
    dict set group_means $group $mean
  }

  # Lane clocks against the top's registers
  # Single-cycle paths join a lane's registers and the top's, so each lane's register mean must lie within
  # 0.3 ns of the top's register mean. This is the project's one measure of the lanes' clock balance.
  if {[dict exists $group_means "top registers"]} {
    set top_mean [dict get $group_means "top registers"]
    puts $channel ""
    puts $channel [format "%-18s %8s %8s" "lane registers" offset limit]
    foreach lane $lanes {
      if {![dict exists $group_means "$lane registers"]} continue
      set offset [expr {[dict get $group_means "$lane registers"] - $top_mean}]
      puts $channel [format "%-18s %+8.3f %8.3f" $lane $offset 0.300]
      puts [format "FIGURE flat_lane_clock_offset_%s_%s_ns %+.3f" $lane $corner $offset]
      if {abs($offset) > 0.300} {
        lappend group_failures [format "%s registers %+.3f ns from the top's register mean at %s, beyond 0.300 ns" $lane $offset $corner]
      }
    }
  }
  close $channel
}

# The floorplan figures take the lane clock measure alone.
if {[info exists ::env(FLAT_CLOCK_ONLY)] && $::env(FLAT_CLOCK_ONLY)} {
  if {$estimate || $mode ne "func"} {
    puts "FAIL the lane clock measure needs routed data in mode func"
    exit 1
  }
  if {[llength $unannotated]} {
    lappend group_failures "[llength $unannotated] drivers without parasitics ([lindex $unannotated 0] ...)"
  }
  foreach failure $group_failures {
    puts "FAIL $failure, see $prefix.clock.rpt and $prefix.annotation.rpt"
  }
  if {[llength $group_failures]} {
    puts "FLAT TIMING FAILED ($mode, $corner)"
    exit 1
  }
  puts "FLAT TIMING PASSED ($mode, $corner)"
  exit 0
}

# Reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input} -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {$estimate} {
  set kind [expr {$::env(FLAT_TOP_SPEF) eq "" ? "estimate without parasitics" : "estimate from placement parasitics"}]
} else {
  set kind "extracted parasitics"
}
puts "Flat timing, mode $mode, corner $corner, $kind"
puts [format "FIGURE flat_setup_wns_%s_%s_ns %.3f" $mode $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_%s_%s_ns %.3f" $mode $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_%s_%s_ns %.3f" $mode $corner $hold_wns]
puts [format "FIGURE flat_hold_tns_%s_%s_ns %.3f" $mode $corner $hold_tns]
foreach {side file} [list setup $prefix.setup.rpt hold $prefix.hold.rpt] {
  set text [read [set handle [open $file]]][close $handle]
  set worst ""
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $path -> from] || ![regexp {Endpoint: (\S+)} $path -> to]} continue
    if {![regexp {(-?[0-9.]+) +slack} $path -> slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 2]} { set worst [list $from $to $slack] }
  }
  if {$worst ne ""} {
    puts "worst $side path: [lindex $worst 0] -> [lindex $worst 1], slack [lindex $worst 2] ns"
  }
}

# Slack that the top leaves at the lane pins, by port group
# The worst path through each group's pins of each lane, setup and hold, in this mode and corner. The
# functional groups must have timed paths in the functional mode, and the scan group in shift mode.
set lane_groups [dict create \
  broadcast {bcast_valid bcast_addr* bcast_data*} \
  candidate {cand_valid cand_data*} \
  reset_scan_enable {rst_n scan_en} \
  result {res_valid res_data*} \
  scan {scan_in* scan_out*}]
if {[info exists ::env(FLAT_BAD_GROUP)]} {
  # Damaged input for the check's own test: a group whose pins are named wrongly
  dict set lane_groups broadcast {bcast_nothing*}
}
set required [dict create func {broadcast candidate result} shift {scan}]
set channel [open $prefix.lane_pins.rpt w]
puts $channel "Worst slack through the lane pins of each port group, mode $mode, corner $corner (ns; none: no timed path)"
foreach group [dict keys $lane_groups] {
  set group_worst [dict create max "" min ""]
  foreach lane $lanes {
    set pins {}
    foreach pattern [dict get $lane_groups $group] {
      lappend pins {*}[get_pins -quiet $lane/$pattern]
    }
    if {![llength $pins]} {
      lappend group_failures "no pins of group $group on $lane"
      continue
    }
    set line [format "%-18s %-8s %3d pins" $group $lane [llength $pins]]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        append line [format "  %s none" [expr {$delay eq "max" ? "setup" : "hold"}]]
        continue
      }
      set slack [get_property $path slack]
      append line [format "  %s %7.3f (%s -> %s)" [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set worst [dict get $group_worst $delay]
      if {$worst eq "" || $slack < $worst} { dict set group_worst $delay $slack }
    }
    puts $channel $line
  }
  foreach delay {max min} side {setup hold} {
    set worst [dict get $group_worst $delay]
    if {$worst eq ""} {
      puts "lane pins $group: no timed $side path"
      if {$group in [dict get $required $mode]} {
        lappend group_failures "no timed $side path through the $group pins"
      }
    } else {
      puts [format "FIGURE flat_lane_pins_%s_%s_%s_%s_ns %.3f" $group $side $mode $corner $worst]
    }
  }
}
close $channel

set failed 0
foreach failure $group_failures {
  puts "FAIL $failure, see $prefix.clock.rpt and $prefix.lane_pins.rpt"
  set failed 1
}
if {[llength $unannotated] && $::env(FLAT_TOP_SPEF) ne ""} {
  puts "FAIL [llength $unannotated] drivers without parasitics ([lindex $unannotated 0] ...), see $prefix.annotation.rpt"
  set failed 1
}
if {$setup_wns < 0} {
  puts [format "FAIL setup WNS %.3f ns" $setup_wns]
  set failed 1
}
# Placed netlists have had no hold repair yet, which follows the clock tree, so hold is reported there only.
if {$hold_wns < 0 && $estimate} {
  puts [format "hold WNS %.3f ns, not judged on placed data before hold repair" $hold_wns]
} elseif {$hold_wns < 0} {
  puts [format "FAIL hold WNS %.3f ns" $hold_wns]
  set failed 1
}
if {$estimate} {
  puts "These figures are estimates: placed netlists, ideal clocks and no extracted parasitics."
}
if {$failed} {
  puts "FLAT TIMING FAILED ($mode, $corner)"
  exit 1
}
puts "FLAT TIMING PASSED ($mode, $corner)"
