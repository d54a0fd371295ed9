# Lane clock tree settings
source flow/lib/clock_tree.tcl
# The SRAM's clock pin hangs on the register tree, so the bank read and the read register share one insertion delay.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 60
set clock_port clk
set sram_clock_pin clk0
# Gated branches are levelled to within about a small buffer's delay of the register mean.
set level_tolerance 0.10
set level_buffer sky130_fd_sc_hd__clkbuf_2
set max_level_rounds 6

# Repair after the tree
# The hold margin covers the difference between the flow's estimate and extracted wires at the fast corner.
set setup_margin 0.05
set hold_margin 0.1

# The flow's constraints leave scan_en free, so that hold repair sees the shift paths. Setup repair works
# on the functional paths as sign-off's func mode times them, with scan_en held at 0: with scan_en free it
# chased the enable's buffer tree, 1.5 ns over the functional period, which shift times at 50 ns.
proc repair_setup_functional {margin} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer"
  unset_case_analysis [get_ports scan_en]
}

# Setup at the slow corner with scan_en held at 0, beside the stage's summary
proc report_functional_setup {dir name} {
  set_case_analysis 0 [get_ports scan_en]
  set summary [open $dir/${name}_summary.txt a]
  puts $summary [format "setup slow  wns %8.3f ns  tns %10.3f ns  functional, scan_en at 0" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  close $summary
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input} -digits 3 > $dir/${name}_setup_slow_functional.rpt
  unset_case_analysis [get_ports scan_en]
  puts [read [set handle [open $dir/${name}_summary.txt]]][close $handle]
}

# Insertion delay and skew of the built tree: the register clock arrivals that the port budgets count from
proc report_clock_tree {file} {
  lassign [::clock_arrival::measure $::clock_port] name pins means
  set report [open $file w]
  puts $report "corner  registers  mean_ns  min_ns  max_ns  skew_ns"
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins { lappend times [expr {[dict get $corners $corner] * 1e9}] }
    set times [lsort -real $times]
    puts $report [format "%-6s  %9d  %7.3f  %6.3f  %6.3f  %7.3f" $corner [llength $times] \
      [expr {[dict get $means $corner] * 1e9}] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  close $report
  puts [read [set handle [open $file]]][close $handle]
}

# Clock nets below a set of tree buffers whose loads are registers alone, with each one's driver
proc leaf_clock_nets {buffers} {
  set leaves {}
  set pending $buffers
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} continue
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} { lappend below [$iterm getInst] }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves [list $net $buffer]
    }
  }
  return $leaves
}

# The tree builder leaves a few registers on a branch net, among the next level's buffers, where they
# arrive up to 0.4 ns early and see the slew of a net loaded by a dozen clkbuf_16 (228 ps at tt, run
# lane-route-5). Each moves to the nearest leaf net below its own branch, so it stays behind its gate.
proc move_branch_registers {block} {
  set moved 0
  foreach net [$block getNets] {
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {__clkbuf_} [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[$master isSequential] && ![regexp {dlclkp} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    set leaves [leaf_clock_nets $buffers]
    foreach iterm $registers {
      set cell [[$iterm getInst] getBBox]
      set best_distance inf
      foreach leaf $leaves {
        lassign $leaf leaf_net driver
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [$cell xMin]) + abs([$box yMin] - [$cell yMin])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_net $leaf_net
        }
      }
      $iterm disconnect
      $iterm connect $best_net
      puts "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [$best_net getName]"
      incr moved
    }
  }
  puts "Registers moved from branch nets to leaf nets: $moved"
}

# Registers by clock branch: the gate or free root behind them, their tree levels and arrivals at the slow corner
proc report_clock_branches {file} {
  set branches [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [regexp {dlclkp} [$master getName]]} continue
    set levels 0
    set root "clk"
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
      if {$driver eq ""} break
      set cell [[$driver getInst] getMaster]
      if {[regexp {dlclkp} [$cell getName]] && $root eq "clk"} { set root [[$driver getInst] getName] }
      incr levels
      set net [[[$driver getInst] findITerm [expr {[regexp {dlclkp} [$cell getName]] ? "CLK" : "A"}]] getNet]
    }
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    dict lappend branches $root [list $levels $arrival]
  }
  set report [open $file w]
  puts $report "branch                                      registers  levels  min_ns  mean_ns  max_ns"
  dict for {root entries} $branches {
    set levels [lsort -integer -unique [lmap entry $entries { lindex $entry 0 }]]
    set arrivals [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    puts $report [format "%-42s  %9d  %6s  %6.3f  %7.3f  %6.3f" $root [llength $arrivals] [join $levels ,] \
      [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
  }
  close $report
  puts [read [set handle [open $file]]][close $handle]
}
