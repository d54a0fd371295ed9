# Repair rounds on a routed database: what an edit changed, locked placement and rerouting of the changed nets

# Nets that carry the name of a cell get a suffix, as a parasitics file or a Verilog netlist can not hold both
proc rename_nets_like_cells {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "Nets renamed apart from cells of the same name: $renamed"
}

# Every cell's master and place, and every net's pins
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return [list $cells $nets]
}

# Cells that were there before and have their master still are locked, so that legalization moves only
# new and resized cells.
proc lock_unchanged {block snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} continue
    if {[lindex [dict get $cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {cells} {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

# Locked cells within a window (um) of any new or resized cell are set free; returns how many
proc unlock_near_changes {block locked window} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($window * $dbu)}]
  set bucket_size [expr {2 * $reach}]
  set buckets [dict create]
  foreach inst $locked {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} { lappend changed $inst }
  }
  set freed 0
  foreach inst $changed {
    set box [$inst getBBox]
    for {set i [expr {([$box xMin] - $reach) / $bucket_size}]} {$i <= ([$box xMax] + $reach) / $bucket_size} {incr i} {
      for {set j [expr {([$box yMin] - $reach) / $bucket_size}]} {$j <= ([$box yMax] + $reach) / $bucket_size} {incr j} {
        if {![dict exists $buckets $i,$j]} continue
        foreach neighbour [dict get $buckets $i,$j] {
          if {[$neighbour getPlacementStatus] ne "LOCKED"} continue
          set other [$neighbour getBBox]
          if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
              [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
          $neighbour setPlacementStatus PLACED
          incr freed
        }
      }
    }
  }
  return $freed
}

# Nets whose pins differ from the snapshot, or whose cells moved or changed master
proc changed_nets {block snapshot} {
  lassign $snapshot cells nets
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# Wires of the changed nets go, so that the detailed router routes them again from their new guides.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Extracted parasitics at the slow and fast corners
# Extraction rewrites the routed wires in the database it runs on (the router's patches go, and the
# detailed router then stops on non-orthogonal wires, DRT-1010), so it runs on a saved copy in a
# session of its own.
proc read_extracted {dir rules_dir rules} {
  set corners {}
  foreach {corner rule} $rules {
    if {$corner in {slow fast}} { lappend corners $corner $rule }
  }
  write_db $dir/repair_extract.odb
  exec -ignorestderr env EXTRACT_ODB=$dir/repair_extract.odb EXTRACT_DIR=$dir EXTRACT_RULES=$corners \
    EXTRACT_RULES_DIR=$rules_dir openroad -no_init -exit flow/lib/extract.tcl > $dir/logs/repair_extract.log 2>@1
  file delete $dir/repair_extract.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/repair_$corner.spef
  }
}

# Nets over the antenna limit that already carry diodes lose them, so that the next antenna repair puts
# one beside each gate over the limit. Antenna repair leaves a net with diodes alone (GRT-0243), and a
# diode that stands by another gate of the net, on another met1 or met2 island, does not count for the
# gate over the limit (run top-route-6: four of its seven nets over the limit had two to five diodes).
# The diodes are only disconnected here. The net's routed wire still names their pins, and with the
# diodes destroyed antenna repair crashed on it (signal 11 in RepairAntennas::setDiodeLoc, run
# lane-route-10). Returns the net and the diodes that it lost, for remove_disconnected_diodes.
proc disconnect_diodes_of_violating_nets {block report diode_cell} {
  set nets {}
  set fh [open $report]
  set net ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} { set net $name }
    if {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} { lappend nets $net }
  }
  close $fh
  set disconnected {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna report names net $name, which the database does not hold" }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
        $iterm disconnect
        lappend diodes [$iterm getInst]
      }
    }
    if {[llength $diodes]} { lappend disconnected $net $diodes }
  }
  return $disconnected
}

# The nets go unrouted first, since their wires name the diodes' pins, and are routed again as changed nets.
proc remove_disconnected_diodes {disconnected} {
  set removed 0
  foreach {net diodes} $disconnected {
    destroy_wires [list $net]
    foreach inst $diodes {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Legal places for new and resized cells with the others locked, then fill and detailed routing of the
# nets that changed since the snapshot, inside an incremental global route that the caller started.
# An upsized cell can find no room between locked neighbours (DPL-0036). Legalization then runs again
# with the locked cells near every new or resized cell free as well. With every cell free it moved so
# many neighbours that 1,746 nets were to be routed again (run lane-route-8).
proc place_and_route_changes {block snapshot label fill_cells end_iteration drc_report} {
  set locked [lock_unchanged $block $snapshot]
  if {[catch {detailed_placement} message]} {
    set freed [unlock_near_changes $block $locked $::route_repair_window]
    puts "$label: legalization with the placed cells locked failed ($message), run again with $freed neighbours free"
    detailed_placement
  }
  unlock [lmap inst $locked { expr {[$inst getPlacementStatus] eq "LOCKED" ? $inst : [continue]} }]
  global_connect
  set changed [changed_nets $block $snapshot]
  puts "$label: [destroy_wires $changed] of [llength $changed] changed nets to route again"
  global_route -end_incremental -allow_congestion

  filler_placement $fill_cells
  global_connect
  # A tie cell beside a new diode breaks its padding, which check_placement judges here and the final
  # stage, without padding, does not (DPL-0033, run lane-route-8). Sign-off's drc judges what it guards.
  if {[catch {check_placement -verbose} message]} { puts "$label: placement check: $message" }
  detailed_route -droute_end_iter $end_iteration -output_drc $drc_report -verbose 1
}

# Rounds of repair on the detailed routes. Each round puts diodes beside the gates over the antenna limit
# (the level's own antenna command), buffers or sizes on the pins over the slew and capacitance limits,
# and the level's own setup and hold repair, on extracted parasitics. Placed cells stay where they are,
# and only the nets whose pins changed or moved are routed again. The timing check returns the number of
# failing setup and hold checks as the level judges them.
proc repair_routes {dir reports rounds antenna_command timing_check timing_command margin fill_cells end_iteration rules_dir rules} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $reports/route_repair_${round}_antenna.rpt]
    read_extracted $dir $rules_dir $rules
    report_check_types -max_slew -max_capacitance -violators > $reports/route_repair_${round}_electrical.rpt
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set timing [uplevel #0 $timing_check]
    puts "Repair round $round: $antenna_nets antenna nets, $electrical slew and capacitance violations, $timing failing timing checks"
    if {!$antenna_nets && !$electrical && !$timing} return

    # The fill holds decap cells, which remove_fillers leaves in place, and an upsized cell then finds no
    # room (DPL-0036, runs lane-route-8 and top-route-6). Every fill cell goes by its master's name.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
    }
    set snapshot [placement_snapshot $block]
    set disconnected {}
    if {$antenna_nets} {
      set disconnected [disconnect_diodes_of_violating_nets $block $reports/route_repair_${round}_antenna.rpt $::diode_cell]
    }
    global_route -start_incremental
    uplevel #0 $antenna_command
    # Electrical repair here times the nets on wire-load models (EST-0027: no estimated parasitics stand in
    # the session), so it changes drivers that the extracted parasitics do not put over a limit and leaves
    # the long nets that they do. In the lane's first round it resized 78 cells on 79 slew misses that
    # the wire-load models showed, where the extracted parasitics had 122 misses on 17 nets, most of them
    # register outputs loaded with up to 24 antenna diodes (run lane-route-17). A level that sets
    # route_repair_electrical to "extracted" resizes or buffers the drivers of the nets in the round's
    # report instead (flow/lib/route_eco.tcl), so only those nets change.
    if {[info exists ::route_repair_electrical] && $::route_repair_electrical eq "extracted"} {
      set ratios [violating_net_ratios $reports/route_repair_${round}_electrical.rpt]
      puts "Repair round $round: [dict size $ratios] nets over the slew or capacitance limit on extracted parasitics"
      resize_for_electrical $block $ratios $::route_repair_buffer_family
    } else {
      repair_design -slew_margin $margin -cap_margin $margin
    }
    uplevel #0 $timing_command
    # Timing repair on a design whose every net is routed sets the session's parasitics source to detailed
    # routing, which no command sets back to none. Repair then builds each net's buffer tree from its
    # routes, which for some nets reach only part of their pins, and repair_design in the next round stops
    # on the first of them (RSZ-0074, runs top-route-12 and top-route-13). We set placement estimates in
    # its place: the nets that repair changes are estimated from their pins, and the others keep their
    # extracted parasitics.
    if {[est::have_estimated_parasitics]} {
      est::set_parasitics_src placement
      puts "Repair round $round: parasitics source set to placement"
    }
    set removed [remove_disconnected_diodes $disconnected]
    puts "Repair round $round: $removed diodes removed from [expr {[llength $disconnected] / 2}] nets over the limit, placed again by their gates"
    place_and_route_changes $block $snapshot "Repair round $round" $fill_cells $end_iteration \
      $reports/route_repair_${round}_drc.rpt
  }
}
