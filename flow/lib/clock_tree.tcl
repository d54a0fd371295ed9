# Clock tree edits that both levels make after the tree builder: buffers placed by hand, the ungated leaves
# that the SRAM gates hang on, clock arrivals and the levelling of gated branches against the register mean.
# The level's clock settings give ::clock_port, and ::delay_buffer where a delay buffer has no master named.

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at a point, driven by input, driving a new net of the given name
proc clock_buffer {name master x y input output_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Nets reached from the clock port through tree buffers alone, so none lies behind a clock gate
proc ungated_clock_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

# The ungated leaf net of the flip-flop nearest to a box
proc nearest_ungated_leaf {block port box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net ""
  set best_distance inf
  foreach net [ungated_clock_nets $block $port] {
    foreach iterm [$net getITerms] {
      if {![regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} continue
      set cell [[$iterm getInst] getBBox]
      set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  if {$best_net eq ""} { error "no ungated leaf of $port reaches a flip-flop" }
  return $best_net
}

# Clock arrival at one pin in ns, {corner ns}
proc pin_clock_arrival {name} {
  set pin [lindex [get_pins $name] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner seconds} [dict get $arrivals $::clock_port] { expr {$seconds * 1e9} }]
}

# One register clock pin on each leaf below a clock net, reached through clock buffers
proc net_sample_pins {net} {
  set nets [list $net]
  set pins {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+)_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
        break
      }
    }
  }
  return $pins
}

# Mean clock arrival over a list of pins, {corner ns}
proc mean_pin_arrival {pins} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    dict for {corner time} [pin_clock_arrival $pin] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [llength $pins]} }]
}

# A delay buffer in front of a branch head, which the new buffer's input replaces as the head
proc delay_branch {head name x y {master ""}} {
  if {$master eq ""} { set master $::delay_buffer }
  set input [$head getNet]
  set output [clock_buffer $name $master $x $y $input $name]
  $head disconnect
  $head connect $output
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

# A delay buffer taken out again, its loads back on its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock branches against the register mean
# With a gate on each small register group, the tree builder reaches the gates at different depths of its
# tree: at the tree stage of run top-power-1 the top's register arrivals spread from 0.375 ns before their
# mean to 0.346 ns after it at ss. A branch that comes more than the tolerance (ns) before the mean at the
# slow corner gets a small clock buffer ahead of its head, round by round, which also brings the mean nearer
# the late branches. Moving a late gate up the tree instead overshot by as much again (run top-power-2).
# A branch is the tree below a clock gate, and with ungated set to 1 also each leaf of the ungated tree
# (head: its driver's input). A gated branch more than late_tolerance after the mean (0: never) has its
# gate moved up one level of the tree, onto the input of the buffer that drove it, once.
# The buffers are named <prefix>_<n> and left for legalization; returns how many were added.
proc level_gated_branches {block tolerance master rounds prefix {ungated 0} {late_tolerance 0}} {
  set branches {}
  foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pins [net_sample_pins $gated]
    if {[llength $pins]} { lappend branches [list $inst $pins CLK] }
  }
  if {$ungated} {
    foreach net [ungated_clock_nets $block $::clock_port] {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers} { lappend branches [list $driver [net_sample_pins $net] A] }
    }
  }
  set added 0
  set moved {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [expr {[dict get [lindex [::clock_arrival::measure $::clock_port] 2] slow] * 1e9}]
    set offsets [lmap entry $branches { expr {[dict get [mean_pin_arrival [lindex $entry 1]] slow] - $mean} }]
    puts [format "Branch level %d: %d gated branches %+.3f to %+.3f ns slow from the register mean of %.3f ns" $round \
      [llength $branches] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    set delayed 0
    foreach entry $branches offset $offsets {
      lassign $entry head_inst pins head_pin
      if {$late_tolerance > 0 && $offset > $late_tolerance && $head_pin eq "CLK" && $head_inst ni $moved} {
        set head [$head_inst findITerm CLK]
        set driver ""
        foreach iterm [[$head getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver ne "" && [regexp {__clkbuf_} [[$driver getMaster] getName]]} {
          set parent [[$driver findITerm A] getNet]
          $head disconnect
          $head connect $parent
          lappend moved $head_inst
          puts [format "Branch level %d: gate %s (%+.3f ns) moves up from %s to %s" $round [$head_inst getName] $offset \
            [[[$driver findITerm X] getNet] getName] [$parent getName]]
          incr delayed
        }
        continue
      }
      if {$offset >= -$tolerance} continue
      lassign [$head_inst getLocation] x y
      set unit [expr {double([$block getDbUnitsPerMicron])}]
      delay_branch [$head_inst findITerm $head_pin] ${prefix}_[incr added] [expr {$x / $unit}] [expr {$y / $unit}] $master
      incr delayed
    }
    if {!$delayed} break
  }
  puts "Branch level: $added delay buffers ahead of gates"
  return $added
}
