# Lane change on the frozen routed lane: functional patch, placement, repair and routing
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/reroute.tcl
source flow/lib/route_eco.tcl
source flow/lane/setup.tcl
source flow/lane/clock.tcl
source flow/lane/routing.tcl

set started [clock seconds]
set frozen_odb $::env(FROZEN_LANE_ODB)
set frozen_synth $::env(FROZEN_LANE_SYNTH)

open_stage $frozen_odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The change's global routes are incremental: the frozen nets' guides stand as usage, and the frozen
# lane's global route fitted them into the capacity that its layer adjustments left (met1 at half).
# With the same adjustments again nothing was left around the clamp: the guide of eco_net_60, from
# eco_37 to eco_40 140 um away, ran to the lane's west edge and back, 1,380 um once routed, and the
# clamp's nets ended at up to 8.6 ns of slew (run lane-eco-3). The change's few nets take the whole
# capacity, and the detailed router finds their tracks among the frozen wires.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0.0
}

set block [ord::get_db_block]
set frozen [placement_snapshot $block]
set frozen_cells [dict size [lindex $frozen 0]]

# Layout netlist for the patch
# Instance, pin and port lines with the database's own names: I name master, C instance pin net, P port direction net.
proc dump_netlist {block file_name} {
  set file [open $file_name w]
  foreach inst [$block getInsts] {
    set lines {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend lines "C\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
    if {![llength $lines]} continue
    puts $file "I\t[$inst getName]\t[[$inst getMaster] getName]"
    puts $file [join $lines "\n"]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    puts $file "P\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  close $file
}

dump_netlist $block $lane_dir/eco_layout.txt
exec $::env(PYTHON_EXE) flow/lib/eco_patch.py --liberty $::env(LIB_SLOW) --liberty $::env(SRAM_LIB) \
  --frozen $frozen_synth --changed $lane_dir/1_synth.v --layout $lane_dir/eco_layout.txt \
  --edits $lane_dir/eco_edits.tcl --inserted-port {scan_out*} >@ stdout 2>@ stderr
source $lane_dir/eco_edits.tcl

# Fill out, incremental routing open
# Filler placement names each cell by its row and site, so the fill of every gap that the change leaves
# alone comes back under its name and place.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
}
global_route -start_incremental

# Netlist edits
set_boundary_dont_touch 0
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry [concat $eco_cells $eco_registers] {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  lappend new_cells $inst
}
foreach entry $eco_rewires {
  lassign $entry name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}
foreach name $eco_removed_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name $eco_removed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} { error "net $name is not free to remove" }
  odb::dbNet_destroy $net
}
set_boundary_dont_touch 1
puts "ECO netlist: [llength $new_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_rewires] pins moved"

# Start places
# Boundary buffers go beside their pin, as the frozen lane's do, and the other new cells to the centre
# of what they connect to, in a few passes so that chains of new cells settle.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set boundary_cells [lmap entry $eco_boundary { lindex $entry 0 }]
foreach entry $eco_boundary {
  lassign $entry name port
  set inst [$block findInst $name]
  lassign [box_centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x y
  $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

#
# On a net that a frozen cell drives only the new cells count, so that the change settles beside what it
# drives and not beside its sources. Pulled to every pin, the clamp sat at x 300 to 530 um between the
# length registers (x 150 um, and the scan inputs beside them) and the selection (x 665 to 703 um), and
# the ceiling flops beside the lane's most crowded region, where the change's detailed route converged
# over hours (runs lane-eco-4 and lane-eco-5).
set centroid_passes 8
set centroid_max_pins 40
set added_names [dict create]
foreach inst $new_cells { dict set added_names [$inst getName] 1 }
proc frozen_driver {net added_names} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [expr {![dict exists $added_names [[$iterm getInst] getName]]}] }
  }
  return 0
}
for {set pass 0} {$pass < $centroid_passes} {incr pass} {
  foreach inst $new_cells {
    if {[$inst getName] in $boundary_cells} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $centroid_max_pins} continue
      set frozen_source [frozen_driver $net $added_names]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        if {$frozen_source && ![dict exists $added_names [[$other getInst] getName]]} continue
        lassign [box_centre [[$other getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# New cells placed, frozen cells held
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side while cells
# are placed. Fill may close that gap, and the padding is taken off again so that the placement check
# after filling does not count it.
#
# Each cell that is not in the snapshot keeps two sites free on each side as well. Set down among the
# frozen cells without that room, the ten ceiling flops at x 411 to 448 um and y 663 to 726 um stood
# in the met1 markers of the change's detailed route (45 of 120 after eleven passes in the tile at
# 400, 700 um, run lane-eco-4), shorts of the frozen scan-enable leaves and data nets round their pins.
proc place_changed_cells {block snapshot} {
  set cells [lindex $snapshot 0]
  # The padding is set on the database instances, since the names of the flops, with their escaped
  # brackets, are not found by the command's name lookup.
  set added [lmap inst [$block getInsts] { expr {[dict exists $cells [$inst getName]] ? [continue] : $inst} }]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst $added { dpl::set_padding_inst $inst 2 2 }
  set locked [lock_unchanged $block $snapshot]
  detailed_placement
  unlock $locked
  foreach inst $added { dpl::set_padding_inst $inst 0 0 }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

place_changed_cells $block $frozen
set dbu [$block getDbUnitsPerMicron]
foreach {label pattern} {clamp eco_* "ceiling register" ceiling*} {
  set boxes [lmap inst $new_cells { expr {[string match $pattern [$inst getName]] && [$inst getName] ni $boundary_cells ? [$inst getBBox] : [continue]} }]
  if {![llength $boxes]} continue
  puts [format "ECO placement: %s, %d cells within x %.1f to %.1f um, y %.1f to %.1f um" $label [llength $boxes] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]]
}

# Clock pins of the new registers
# Each hangs on the leaf net, below its own clock root or gate, whose registers lie nearest. A branch net
# that drives registers beside its buffers is taken only where the branch has no leaf.
proc nearest_clock_leaf {root_net inst taken} {
  lassign [box_centre [$inst getBBox]] x y
  set best_net ""
  set best_distance inf
  set nets [list $root_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set buffers 0
    set nearest inf
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[regexp {__clkbuf_} [$master getName]]} {
        lappend nets [[$sink findITerm X] getNet]
        incr buffers
      } elseif {[$master isSequential] && ![regexp {dlclkp} [$master getName]]} {
        lassign [box_centre [$sink getBBox]] sink_x sink_y
        set nearest [expr {min($nearest, abs($sink_x - $x) + abs($sink_y - $y))}]
      }
    }
    if {$nearest == inf} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $::eco_leaf_added_max} continue
    set distance [expr {$buffers ? $nearest + 1e12 : $nearest}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq ""} { error "no clock leaf with registers below [$root_net getName]" }
  return $best_net
}

# Each leaf takes at most eco_leaf_added_max new registers. All ten ceiling flops on the one nearest
# leaf, which had four, gave its clock pins 209 ps of slew at tt against 150 ps (run lane-eco-10).
set eco_leaf_added_max 3
set leaf_added [dict create]
foreach entry $eco_registers {
  lassign $entry name master pins source
  lassign $source source_inst source_pin clock_pin
  if {$source_inst eq "port"} {
    set root [[$block findBTerm $source_pin] getNet]
  } else {
    set root [[[$block findInst $source_inst] findITerm $source_pin] getNet]
  }
  set inst [$block findInst $name]
  set leaf [nearest_clock_leaf $root $inst $leaf_added]
  dict incr leaf_added [$leaf getName]
  [$inst findITerm $clock_pin] connect $leaf
  puts "ECO clock: $name on [$leaf getName]"
}

# Scan chains
# A chain is followed from its scan input through buffers to each next SCD pin. The end of a link is the
# SCD pin, or for the last flop the input of the scan output's boundary buffer.
proc is_path_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc link_ends {net} {
  set ends {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend ends $iterm
      } elseif {[is_path_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {[lsearch -glob [lmap bterm [$output getBTerms] { $bterm getName }] {scan_out*}] >= 0} {
          lappend ends $iterm
        } else {
          lappend nets $output
        }
      }
    }
  }
  return $ends
}

# The flops of each chain in order
proc trace_chains {block chains} {
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set ends [link_ends $net]
      if {[llength $ends] != 1} { error "chain $chain: [llength $ends] links after [llength $flops] flops" }
      set end [lindex $ends 0]
      if {[[$end getMTerm] getName] ne "SCD"} break
      lappend flops [$end getInst]
      set net [[[$end getInst] findITerm Q] getNet]
    }
    lappend result $flops
  }
  return $result
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Each new flop joins the link where it adds the least wire: between a chain's flop A and the end B of
# A's link (the next flop, or the scan output's boundary buffer), the cost is d(A,F) + d(F,B) - d(A,B),
# the chains taking equal shares. Every link whose box holds F costs nothing, so among equal costs the
# link whose end lies nearest F is taken, since F's output drives that end beside its own loads. Joined beside its nearest flop alone, a ceiling flop took the link to a
# flop 230 um away (u_datapath.g_mult[1].u_mult.carry_2[26], run lane-eco-2), and its output net, with
# the clamp's loads, came to 0.49 pF and a 7.2 ns slew after routing. A new flop takes the net of the link
# it joins, and hands its own output to the link's end.
proc link_costs {chains flop} {
  set options {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set best inf
    set best_reach inf
    set best_after ""
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set before [lindex $flops $i]
      if {$i + 1 < [llength $flops]} {
        set after [lindex $flops [expr {$i + 1}]]
      } else {
        set after [[lindex [link_ends [[$before findITerm Q] getNet]] 0] getInst]
      }
      set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      set reach [distance $flop $after]
      if {$cost < $best || ($cost == $best && $reach < $best_reach)} {
        set best $cost
        set best_reach $reach
        set best_after $before
      }
    }
    lappend options [list $best $chain [$flop getName] $flop $best_after $best_reach]
  }
  return $options
}

set chains [trace_chains $block $scan_chains]
set new_flops [lmap entry $eco_registers { $block findInst [lindex $entry 0] }]
set share [expr {([llength $new_flops] + $scan_chains - 1) / $scan_chains}]
set taken [dict create]
set count [dict create]
# Flops are joined one at a time, cheapest first, and the costs of the rest are taken again on the
# chains as they then stand, so that two new flops may share a link in either order.
while {[dict size $taken] < [llength $new_flops]} {
  set options {}
  foreach flop $new_flops {
    if {[dict exists $taken [$flop getName]]} continue
    foreach option [link_costs $chains $flop] {
      set chain [lindex $option 1]
      if {[dict exists $count $chain] && [dict get $count $chain] >= $share} continue
      lappend options $option
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -real -index 5 [lsort -index 2 $options]]] 0] cost chain name flop before reach
  dict set taken $name 1
  dict incr count $chain
  set end [lindex [link_ends [[$before findITerm Q] getNet]] 0]
  set link [$end getNet]
  $end disconnect
  [$flop findITerm SCD] connect $link
  $end connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$before findITerm SCE] getNet]
  set members [lindex $chains $chain]
  lset chains $chain [linsert $members [expr {[lsearch -exact $members $before] + 1}] $flop]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "ECO scan: %s in chain %d after %s, %.1f um of wire added, %.1f um to the link's end" $name $chain \
    [$before getName] [expr {$cost / $dbu}] [expr {$reach / $dbu}]]
}
global_connect

# Parasitics extracted in a session of its own
# Extraction rewrites the wires of the database that it runs on. On such wires the detailed router's first
# pass stood at 206,378 violations at 80%, against 75 at its end on the frozen lane's own wires, so the
# database is extracted by a second OpenROAD and this session reads its SPEF.
proc extract_apart {name} {
  global lane_dir extraction_rules_dir extraction_rules
  file mkdir $lane_dir/logs
  write_db $lane_dir/$name.odb
  set script [open $lane_dir/$name.tcl w]
  puts $script "read_db $lane_dir/$name.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  foreach {corner rules} $extraction_rules {
    if {$corner ni {slow fast}} continue
    puts $script "extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.$rules.calibre"
    puts $script "write_spef $lane_dir/${name}_$corner.spef"
  }
  close $script
  exec openroad -no_init -exit -threads $::env(THREADS) $lane_dir/$name.tcl > $lane_dir/logs/$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $lane_dir/${name}_$corner.spef
  }
  file delete $lane_dir/$name.odb
}

# Repair of the change
# Setup is repaired to a margin on placement estimates before the first route, which the new nets'
# routes then take up, and on extracted parasitics in the rounds after it. With 0.2 ns before the
# route, the worst path through the clamp came out at -0.058 ns on extraction (run lane-eco-8), from
# +0.183 ns on estimates. A round repairs setup where the worst functional slack at ss lies below
# eco_round_setup_floor.
set eco_setup_margin 0.4
set eco_round_setup_margin 0.1
set eco_round_setup_floor 0.03
# The rounds after the first route, for antennas, electrical misses and setup. With four rounds, two
# antenna nets were left (run lane-eco-7).
set eco_rounds 6
# Repair works on the new cells and the nets whose pins changed alone: the other cells and nets are marked
# dont_touch for its run. Left free, it resized 87 frozen cells for the frozen lane's own slew misses, the
# change then rerouted 445 nets, and the detailed router's first pass ended at 11,605 violations. A frozen
# cell that only loads changed nets is not held: repair stops with an error where it would buffer in front
# of a held load (RSZ-3006 on eco_net_64 into _12288_/B, in the first antenna round of run lane-eco-2).
# Such a cell keeps its place, since placement locks every frozen cell, and its master, since its own
# output net stays held.
# Steps: design (slew and capacitance), setup and hold, each as asked for.
proc repair_change {block snapshot steps {setup_margin 0}} {
  global route_repair_margin hold_margin
  set changed [dict create]
  foreach net [changed_nets $block $snapshot] {
    dict set changed [$net getName] 1
  }
  set cells [lindex $snapshot 0]
  set held {}
  set load_only_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set load_only 1
    set on_change 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![dict exists $changed [$net getName]]} continue
      set on_change 1
      if {![$iterm isInputSignal]} { set load_only 0 }
    }
    if {$on_change && $load_only} {
      lappend load_only_cells $inst
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  # A changed net that a frozen cell drives is held as well: repair stops with an error where it would
  # buffer behind a held driver (RSZ-3006 on result_length[4], the length register's output, in the
  # first antenna round of run lane-eco-3), and the rounds below give such a net a buffer beside its
  # driver.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set hold_net [expr {![dict exists $changed [$net getName]]}]
    if {!$hold_net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]]} { set hold_net 1 }
      }
    }
    if {$hold_net} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # Where repair still stops with an error, the held cells and nets are let go again, and the rounds
  # below take what is left over its limits on extracted parasitics.
  if {"design" in $steps && [catch {
    repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
  } message]} {
    puts "ECO repair stopped: $message"
  }
  if {"setup" in $steps} {
    # Setup on the change: the frozen cells that only load changed nets are held as well, so that
    # sizing and buffering touch new cells alone and no frozen cell takes another master. Without it
    # the ceiling register's paths through the clamp into the selection missed by 1.155 ns at ss in
    # sign-off (run lane-eco-7): the clamp's gates stood at the smallest drive the mapping gave, and
    # the register's output carried its scan link, up to 267 um long. Paths are repaired as the
    # function runs, with the scan enable at 0, as the summaries report them.
    foreach inst $load_only_cells { $inst setDoNotTouch 1 }
    set_case_analysis 0 [get_ports scan_en]
    puts [format "ECO setup repair: worst slack at ss %.3f ns before" [sta::worst_slack -max -corner slow]]
    if {[catch {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -max_buffer_percent 20
    } message]} {
      puts "ECO setup repair stopped: $message"
    }
    puts [format "ECO setup repair: worst slack at ss %.3f ns after" [sta::worst_slack -max -corner slow]]
    unset_case_analysis [get_ports scan_en]
    foreach inst $load_only_cells { $inst setDoNotTouch 0 }
  }
  if {"hold" in $steps} {
    if {[catch {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    } message]} {
      puts "ECO hold repair stopped: $message"
    }
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} { incr resized }
  }
  puts "ECO repair: $resized frozen cells with another master"
}

# The buffer that resize_for_electrical sets beside a frozen driver takes every load of the net. The
# frozen loads go back to the driver's net and its wires, so that the buffer drives the new cells
# alone. Moved with the rest, the scan input of the frozen length register result_length[7], beside
# the driver, shared the buffer's wire to the clamp 550 um away and stayed over the antenna limit
# through every round (runs lane-eco-7 and lane-eco-8).
proc return_frozen_loads {block held} {
  set returned 0
  foreach buffer [$block getInsts] {
    if {![string match route_eco_buffer_* [$buffer getName]] || [dict exists $held [$buffer getName]]} continue
    set source [[$buffer findITerm A] getNet]
    set load_net [[$buffer findITerm X] getNet]
    if {$source eq "NULL" || $load_net eq "NULL"} continue
    set frozen_source 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $held [[$iterm getInst] getName]]} { set frozen_source 1 }
    }
    if {!$frozen_source} continue
    set frozen_loads {}
    set new_loads 0
    foreach iterm [$load_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $held [[$iterm getInst] getName]]} { lappend frozen_loads $iterm } else { incr new_loads }
    }
    if {!$new_loads} continue
    foreach iterm $frozen_loads {
      $iterm disconnect
      $iterm connect $source
      incr returned
    }
  }
  puts "ECO buffers beside frozen drivers: $returned frozen loads back on their driver's net"
}

# Before routing, the new nets have no wires, and extraction gave them none: the repair before the first
# route found no slew or capacitance miss (run lane-eco-2), and after routing the change's nets stood at up
# to 7.2 ns against 1.5 ns. The change is repaired on wires estimated from placement instead.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_repair_electrical.rpt
puts "ECO before repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_change $block $frozen {design setup hold} $eco_setup_margin
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_repair_electrical.rpt
puts "ECO after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
# What repair leaves on the changed nets, those behind a frozen driver among them (the ten length
# nets from the registers at x 150 um to the clamp beside the selection, and the ceiling register's
# enable), gets a buffer beside the driver or a stronger new driver before the first route, as the
# rounds below do on extracted parasitics.
set changed_names [dict create]
foreach net [changed_nets $block $frozen] { dict set changed_names [$net getName] 1 }
set left_over [dict filter [violating_net_ratios $reports/eco_after_repair_electrical.rpt] script {name ratio} {
  dict exists $changed_names $name
}]
resize_for_electrical $block $left_over sky130_fd_sc_hd__buf [lindex $frozen 0]
return_frozen_loads $block [lindex $frozen 0]
puts "ECO before route: [dict size $left_over] changed nets over their limits after repair"

place_changed_cells $block $frozen
global_connect
check_placement -verbose

# Rerouting
# The detailed router cannot read back a wire that begins at a point with an extension, which its own
# earlier run wrote (DRT-1010, "unsupported non-orthogonal wire", on 203 nets of run lane-route-5). Such
# nets lose their wires too and are routed again from their guides.
proc extension_nets {block} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_POINT_EXT} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Changed nets are those whose pins changed or whose cells moved or were resized since the snapshot.
proc reroute {block snapshot name} {
  global fill_cells route_end_iteration reports
  set changed [changed_nets $block $snapshot]
  set extended [extension_nets $block]
  puts "ECO $name: [destroy_wires $changed] of [llength $changed] changed nets and [destroy_wires $extended] nets with extended wires lose their wires"
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1
}

reroute $block $frozen eco_route
save_stage $lane_dir/5_1_eco_route.odb

# Antenna rounds
# Each round puts a diode beside every gate over the antenna limit, or a buffer where its diode of an
# earlier round did not suffice, repairs the changed nets on extracted
# parasitics, with the other cells locked, and routes the changed nets again. The diodes are placed here
# rather than by repair_antennas, which crashed in this session whether the fill stood or not (signal 11
# in RepairAntennas::setDiodeLoc, on the detailed routes of run lane-route-10).
proc place_diodes_by_report {block report diode_cell round} {
  set gates {}
  set net ""
  set pin ""
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact -index 1 $gates $pin] < 0} { lappend gates [list $net $pin] }
  }
  close $fh
  set master [[ord::get_db] findMaster $diode_cell]
  set buffer_master [[ord::get_db] findMaster $::eco_antenna_buffer_cell]
  set placed 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_name on $net_name, which the database does not hold" }
    set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    # The new cell starts on its gate's pin, and legalization sets it on the nearest free site. Started
    # at the instance's origin, the diode of an SRAM pin stood at the macro's corner, far from din0[1]
    # on the macro's edge, and the net stayed over the limit through all four rounds (run lane-eco-7).
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    if {[dict exists $::eco_diode_pins $pin_name]} {
      # A gate that is still over the limit with a diode gets a buffer beside it, whose input takes the
      # long wire in its place. Each diode raised the allowed met3 ratio of eco_56/A0 (a mux2_1 input
      # of 0.126 um2) by about 174, from 3,126 to 3,474 in three rounds, against 7,272 on the wire from
      # the buffer beside the length register to the clamp (run lane-eco-9); a buf_8 input is 0.7425 um2.
      set cell [odb::dbInst_create $block $buffer_master eco_antenna_buffer_${round}_$placed]
      set short_net [odb::dbNet_create $block eco_antenna_net_${round}_$placed]
      $iterm disconnect
      $iterm connect $short_net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $short_net
      set kind buffer
    } else {
      set cell [odb::dbInst_create $block $master eco_antenna_${round}_$placed]
      [$cell findITerm DIODE] connect $net
      dict set ::eco_diode_pins $pin_name 1
      set kind diode
    }
    set cell_master [$cell getMaster]
    $cell setLocation [expr {$pin_x - [$cell_master getWidth] / 2}] [expr {$pin_y - [$cell_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    puts "ECO round $round: $kind at $pin_name on $net_name"
    incr placed
  }
  return $placed
}
set eco_diode_pins [dict create]
set eco_antenna_buffer_cell sky130_fd_sc_hd__buf_8

# The rounds take the slew and capacitance misses on extracted parasitics as well. Repair of the change
# holds the frozen cells, so the nets that the change loads more (frozen drivers into new gates, or with
# new diodes) stay over their limits; the route ECO's sizing takes them here, with this stage's rerouting.
# Left to the final stage's route ECO, 22 such nets ended its detailed route at 40 markers that no later
# pass removed (run lane-eco-1); the same sizing with this stage's rerouting, which also routes again the
# nets whose wires begin at an extension point, ended at none in two trials on that run's database. The
# rerouted nets bring new misses of their own (127 pins over their limits, on 22 nets, became 103, with
# 9 antenna nets, in one such trial), so each round takes both kinds again.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $reports/eco_round_${round}_antenna.rpt]
  extract_apart eco_extract
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_round_${round}_electrical.rpt
  set electrical_nets [violating_net_ratios $reports/eco_round_${round}_electrical.rpt]
  set_case_analysis 0 [get_ports scan_en]
  set setup_slack [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set setup_miss [expr {$setup_slack < $eco_round_setup_floor}]
  puts [format "ECO round %d: %d antenna nets, %d nets over the slew or capacitance limit, worst functional setup slack at ss %.3f ns" \
    $round $antenna_nets [dict size $electrical_nets] $setup_slack]
  if {!$antenna_nets && ![dict size $electrical_nets] && !$setup_miss} break

  set snapshot [placement_snapshot $block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  global_route -start_incremental
  if {$antenna_nets} {
    puts "ECO round $round: [place_diodes_by_report $block $reports/eco_round_${round}_antenna.rpt $diode_cell $round] diodes or buffers"
    # Legal places before extraction: a diode left on its gate's pins made the extractor's wire ordering
    # fail (ODB-0390, a wire point shorting to another terminal).
    place_changed_cells $block $snapshot
    global_connect
    extract_apart eco_extract
    repair_change $block $frozen {design}
  }
  if {$setup_miss} {
    repair_change $block $frozen {setup} $eco_round_setup_margin
  }
  # Frozen drivers keep their cells, and get a buffer beside them.
  resize_for_electrical $block $electrical_nets sky130_fd_sc_hd__buf [lindex $frozen 0]
  return_frozen_loads $block [lindex $frozen 0]
  place_changed_cells $block $snapshot
  global_connect
  reroute $block $snapshot eco_round_$round
}
puts "ECO antenna nets after the rounds: [check_antennas -report_file $reports/eco_antenna.rpt]"
check_placement -verbose

# Result
extract_apart eco_extract
report_stage $reports eco
report_functional_setup $reports eco
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
puts "ECO electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

set kept 0
dict for {name place} [lindex $frozen 0] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange $place 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} { incr kept }
}
puts [format "ECO frozen instances in place: %d of %d (%.2f%%)" $kept $frozen_cells [expr {100.0 * $kept / $frozen_cells}]]

set file [open $lane_dir/scan_chains.txt.tmp w]
puts $file "# chain position instance"
set chain 0
foreach flops [trace_chains $block $scan_chains] {
  set position 0
  foreach flop $flops {
    puts $file "$chain $position [$flop getName]"
    incr position
  }
  puts "Chain $chain: $position scan flops"
  incr chain
}
close $file
file rename -force $lane_dir/scan_chains.txt.tmp $lane_dir/scan_chains.txt

save_stage $lane_dir/5_route.odb
puts "ECO run time: [expr {[clock seconds] - $started}] s"
