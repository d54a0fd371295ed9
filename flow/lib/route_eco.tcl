# Last slew and capacitance violations on the routed database, fixed by a small ECO before fill

# Repair on detailed routes times its nets on wire-load models (EST-0027), since no global route stands
# in the session, so the pins that only the extracted parasitics put over their limits stay. The lane's
# a21oi_4 into a nand2 135 um away and the top's scan flop into the two coefficient SRAMs' din0[8]
# were left by four repair rounds (runs lane-route-10 and top-route-7). Each net that still breaks a
# limit on extracted parasitics gets its driver one drive strength up where the family has one, and a
# buffer beside the driver otherwise.
proc violating_nets {report} {
  set nets {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "Route ECO: $name is a port, left as it is"
      continue
    }
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    if {$net ni $nets} { lappend nets $net }
  }
  close $fh
  return $nets
}

proc next_drive_strength {master_name dont_use} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> family strength]} { return "" }
  set best ""
  set best_strength inf
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $name -> other]} continue
      if {$other <= $strength || $other >= $best_strength} continue
      set excluded 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set excluded 1 } }
      if {$excluded} continue
      set best $name
      set best_strength $other
    }
  }
  return $best
}

proc fix_electrical_on_routes {dir reports rules_dir rules fill_cells end_iteration buffer_cell} {
  set block [ord::get_db_block]
  read_extracted $dir $rules_dir $rules
  report_check_types -max_slew -max_capacitance -violators > $reports/route_eco_electrical.rpt
  set nets [violating_nets $reports/route_eco_electrical.rpt]
  puts "Route ECO: [llength $nets] nets over the slew or capacitance limit on extracted parasitics"
  if {![llength $nets]} return

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  set snapshot [placement_snapshot $block]
  global_route -start_incremental

  set buffered 0
  foreach name $nets {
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
    set stronger [next_drive_strength [$master getName] $::env(DONT_USE_CELLS)]
    if {$stronger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      puts "Route ECO: $name, driver [$driver getName] [$master getName] -> $stronger"
    } else {
      # A database that had a route ECO before (the lane change starts from the frozen lane's) holds the
      # first names already.
      while {[$block findInst route_eco_buffer_$buffered] ne "NULL" || [$block findNet route_eco_net_$buffered] ne "NULL"} {
        incr buffered
      }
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
      puts "Route ECO: $name, $buffer_cell beside driver [$driver getName] ([$master getName], the family's strongest)"
    }
  }

  place_and_route_changes $block $snapshot "Route ECO" $fill_cells $end_iteration $reports/route_eco_drc.rpt
}
