# Checks that stop the flow: unconstrained endpoints, illegal macros, unconnected supplies.
# A constraint that matches nothing already stops read_constraints.

proc check_fail {failures item message} {
  upvar $failures list
  puts "FAIL $item: $message"
  lappend list $item
}

proc check_constrained {failures_name} {
  upvar $failures_name failures
  if {[check_setup -unconstrained_endpoints]} {
    puts "PASS constrained: no unconstrained endpoint"
  } else {
    check_fail failures constrained "unconstrained endpoints (listed above)"
  }
}

# Inside the die, on the manufacturing grid, placed, and clear of every other macro
proc check_macros {failures_name} {
  upvar $failures_name failures
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros [find_macros]
  set bad 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      check_fail failures macro "$name is not placed"; incr bad
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      check_fail failures macro "$name lies outside the die"; incr bad
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      check_fail failures macro "$name at ($x, $y) is off the manufacturing grid"; incr bad
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      if {[$box overlaps [$other getBBox]]} {
        check_fail failures macro "$name overlaps [$other getName]"; incr bad
      }
    }
  }
  if {!$bad} { puts "PASS macro: [llength $macros] macros legal" }
}

# Every supply pin on a supply net of its kind that has a block pin, and every shape of each net connected
proc check_supplies {failures_name floorplanning} {
  upvar $failures_name failures
  set block [ord::get_db_block]
  set bad 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        check_fail failures supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"; incr bad
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
      check_fail failures supply "[$net getName] has no block pin"; incr bad
      continue
    }
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      check_fail failures supply "[$net getName]: $message"; incr bad
    }
  }
  if {!$bad} { puts "PASS supply: every supply pin and shape connected" }
}
