# Last slew and capacitance violations on the routed database, fixed by a small ECO before fill

# Repair on detailed routes times its nets on wire-load models (EST-0027), since no global route stands
# in the session, so the pins that only the extracted parasitics put over their limits stay. The lane's
# a21oi_4 into a nand2 135 um away and the top's scan flop into the two coefficient SRAMs' din0[8]
# were left by four repair rounds (runs lane-route-10 and top-route-7). Each net that still breaks a
# limit on extracted parasitics gets a stronger driver where the family has one, and a buffer beside the
# driver otherwise.

# Nets with a pin over its slew or capacitance limit in a report_check_types report, each with its
# worst ratio of slew or capacitance to the limit
proc violating_net_ratios {report} {
  set ratios [dict create]
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name limit actual]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "Route ECO: $name is a port, left as it is"
      continue
    }
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set ratio [expr {$limit > 0 ? double($actual) / $limit : 1.0}]
    if {![dict exists $ratios $net] || [dict get $ratios $net] < $ratio} { dict set ratios $net $ratio }
  }
  close $fh
  return $ratios
}

# The family's smallest drive strength at or above the wanted one, or its strongest above the present one
# where none reaches it; empty where the family has nothing stronger.
proc next_drive_strength {master_name dont_use {wanted 0}} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> family strength]} { return "" }
  set stronger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $name -> other]} continue
      if {$other <= $strength} continue
      set excluded 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set excluded 1 } }
      if {$excluded} continue
      lappend stronger [list $other $name]
    }
  }
  if {![llength $stronger]} { return "" }
  set stronger [lsort -integer -index 0 $stronger]
  foreach candidate $stronger {
    if {[lindex $candidate 0] >= $wanted} { return [lindex $candidate 1] }
  }
  return [lindex $stronger end 1]
}

# Each net gets a driver strong enough for its worst ratio to the limit, with a quarter to spare: the
# family's drive strength at or above the present one times that, or its strongest where none reaches it.
# A driver whose family has nothing stronger gets a buffer beside it, of the smallest buffer strength that
# reaches the same figure. One strength up at a time, slews of 4 to 5 ns against 1.5 ns needed a round
# each step (the lane change's hold buffers into its ceiling register, run lane-eco-1). The caller
# legalizes and routes the changes. A driver named in the held dictionary keeps its master and gets the
# buffer (the lane change keeps the frozen lane's cells as they are).
proc resize_for_electrical {block ratios buffer_family {held {}}} {
  set buffered 0
  dict for {name ratio} $ratios {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      puts "Route ECO: $name has no cell driver, left as it is"
      continue
    }
    set master [$driver getMaster]
    set strength [expr {[regexp {_([0-9]+)$} [$master getName] -> present] ? $present : 1}]
    set wanted [expr {int(ceil($strength * $ratio * 1.25))}]
    set stronger ""
    if {![dict exists $held [$driver getName]]} {
      set stronger [next_drive_strength [$master getName] $::env(DONT_USE_CELLS) $wanted]
    }
    if {$stronger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      puts [format "Route ECO: %s (%.2f of its limit), driver %s %s -> %s" $name $ratio [$driver getName] [$master getName] $stronger]
    } else {
      # A database that had a route ECO before (the lane change starts from the frozen lane's) holds the
      # first names already.
      while {[$block findInst route_eco_buffer_$buffered] ne "NULL" || [$block findNet route_eco_net_$buffered] ne "NULL"} {
        incr buffered
      }
      set buffer_cell [next_drive_strength ${buffer_family}_1 $::env(DONT_USE_CELLS) $wanted]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] route_eco_buffer_$buffered]
      set load_net [odb::dbNet_create $block route_eco_net_$buffered]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $load_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr buffered
      set why [expr {[dict exists $held [$driver getName]] ? "held" : "the family's strongest"}]
      puts [format "Route ECO: %s (%.2f of its limit), %s beside driver %s (%s, %s)" $name $ratio \
        $buffer_cell [$driver getName] [$master getName] $why]
    }
  }
}

proc fix_electrical_on_routes {dir reports rules_dir rules fill_cells end_iteration buffer_family} {
  set block [ord::get_db_block]
  read_extracted $dir $rules_dir $rules
  report_check_types -max_slew -max_capacitance -violators > $reports/route_eco_electrical.rpt
  set ratios [violating_net_ratios $reports/route_eco_electrical.rpt]
  puts "Route ECO: [dict size $ratios] nets over the slew or capacitance limit on extracted parasitics"
  if {![dict size $ratios]} return

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  set snapshot [placement_snapshot $block]
  global_route -start_incremental
  resize_for_electrical $block $ratios $buffer_family
  place_and_route_changes $block $snapshot "Route ECO" $fill_cells $end_iteration $reports/route_eco_drc.rpt
}
