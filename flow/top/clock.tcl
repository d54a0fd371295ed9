# Top-level clock tree settings
source flow/lib/clock_tree.tcl

# Trunk
# clk enters at the west end on met5, and its root buffer stands in the port strip beside the pin. Lanes
# 0 and 1 and the plain channel hold no cells, so the trunk crosses them unbuffered on met5 (about
# 1,680 um), is repeated at the column's west edge and ends in the hub at the column's centre.
set clock_port clk
set trunk_buffer sky130_fd_sc_hd__clkbuf_16

# Fan-out from the hub
# One branch buffer at each side of the column drives the clock pins of the two lanes on that side. The
# register branch runs through a delay chain into the tree that the tree builder makes for the top's
# registers and clock gates. The SRAM clock pins hang on that tree rather than on a macro tree of their own.
set lane_branch_buffer sky130_fd_sc_hd__clkbuf_16
# A delay buffer adds about 0.45 ns at ss, over twice what parts the lane pins, so a small clock buffer
# evens them out instead.
set lane_delay_buffer sky130_fd_sc_hd__clkbuf_2
set delay_buffer sky130_fd_sc_hd__clkdlybuf4s15_1
set max_delay_chain 24
# Gated branches are levelled to within about a small buffer's delay of the register mean.
set level_tolerance 0.10
set level_buffer sky130_fd_sc_hd__clkbuf_2
set max_level_rounds 6
# The ungated leaves are levelled too, and a gated branch more than 0.25 ns late moves up one level: with
# the routed lane's early views the builder's latency balancing put 12 delay buffers into the tree, its
# ungated registers came 0.269 to 0.091 ns before the mean and one gate's 16 registers 0.348 ns after it.
set level_ungated 1
set late_tolerance 0.25
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
# The builder's own sink clustering spread the register arrivals by half the skew of fixed clusters of
# 20 sinks within 60 um (0.47 against 1.0 ns at the slow corner), so it is left to choose.
set sram_clock_pin clk0
set lane_clock_pin clk

# The lanes' insertion at the edge the top delivers
# A lane's timing views give its insertion behind the budget edge (0.55 ns at ss), as the mean of the
# earliest and latest clock tree path, and the delay chain is chosen against that. Flat timing of the
# release 1.2 build (lanes of lane-route-18, the top of top-route-18 with two delay buffers) put the
# lanes' registers 3.006 ns after their clock pins at ss and 1.099 ns at ff, on the mean of all 2,595
# registers of each lane with the edge of 0.18 to 0.43 ns that the top gives them, where the views say
# 3.250 and 1.170 ns; the lanes' registers then came 0.303 to 0.417 ns before the top's register mean
# at ss, beyond the 0.3 ns allowed. The chain is chosen against the views' insertion less these
# differences. A lane with another tree needs them measured again; make flat-timing and make
# floorplan-figures fail a lane beyond 0.3 ns.
set lane_insertion_edge_correction {slow 0.244 fast 0.071}

# Repair after the tree
# The hold margin covers the difference between the flow's estimate and extracted wires at the fast corner.
set setup_margin 0.05
set hold_margin 0.1

proc connect_tree_roots {roots net} {
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }
}

# Insertion delay and skew of the top's registers and the lane clock pins, at each corner
proc report_clock_tree {file} {
  lassign [::clock_arrival::measure $::clock_port] name pins means
  set report [open $file w]
  puts $report "sinks       corner  count  mean_ns  min_ns  max_ns  skew_ns"
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins { lappend times [expr {[dict get $corners $corner] * 1e9}] }
    set times [lsort -real $times]
    puts $report [format "registers   %-6s  %5d  %7.3f  %6.3f  %6.3f  %7.3f" $corner [llength $times] \
      [expr {[dict get $means $corner] * 1e9}] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    set lanes [lsort -real [lmap lane $::lane_names { dict get [pin_clock_arrival $lane/$::lane_clock_pin] $corner }]]
    puts $report [format "lane pins   %-6s  %5d  %7.3f  %6.3f  %6.3f  %7.3f" $corner [llength $lanes] \
      [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}] [lindex $lanes 0] [lindex $lanes end] [expr {[lindex $lanes end] - [lindex $lanes 0]}]]
    set srams [lsort -real [lmap sram $::sram_names { dict get [pin_clock_arrival $sram/$::sram_clock_pin] $corner }]]
    puts $report [format "SRAM pins   %-6s  %5d  %7.3f  %6.3f  %6.3f  %7.3f" $corner [llength $srams] \
      [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}] [lindex $srams 0] [lindex $srams end] [expr {[lindex $srams end] - [lindex $srams 0]}]]
  }
  close $report
  puts [read [set handle [open $file]]][close $handle]
}

# A lane's insertion delay in ns at the corner of a timing view: the mean of the rising minimum and
# maximum clock tree paths at its clock pin
proc lane_insertion {view} {
  set text [read [set handle [open $view]]][close $handle]
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  set paths [regexp -all -inline $pattern $text]
  if {[llength $paths] != 6} { error "$view: expected one minimum and one maximum clock tree path" }
  return [expr {([lindex $paths 2] + [lindex $paths 5]) / 2.0}]
}

# Mean clock arrival of the top's registers after that of the lane clock pins, {corner ns}
proc clock_offset {} {
  lassign [::clock_arrival::measure $::clock_port] name pins means
  set offset {}
  foreach corner {slow fast} {
    set lanes [lmap lane $::lane_names { dict get [pin_clock_arrival $lane/$::lane_clock_pin] $corner }]
    dict set offset $corner [expr {[dict get $means $corner] * 1e9 - [tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
  }
  return $offset
}

# One register clock pin on each leaf below a tree root, reached through clock buffers and clock gates
proc branch_sample_pins {root} {
  set nets [list [[[$root getInst] findITerm X] getNet]]
  set pins {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+)_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {__sdlclkp_} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
        break
      }
    }
  }
  return $pins
}
