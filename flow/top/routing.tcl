# Top-level routing and finishing settings

# Layers
# The top routes signals and clock on met1 to met5. Inside the lane outlines only met5 is the top's:
# the lanes route on met1 to met4, and their abstract shows only the shapes that they hold so far.
set min_routing_layer met1
set max_routing_layer met5
set lane_layers {met1 met2 met3 met4}
set lane_pin_layer met3
set lane_pin_depth 1.2

# Global routing
# Light adjustments: with 0.45, 0.35, 0.2 and 0.15 on met1 to met4 the reduction's nets above the east
# SRAM took detours of up to 750 um and setup missed by 9.7 ns at the slow corner. Over the lanes met5
# has two tracks in each routing tile, so any adjustment there takes one of them.
set layer_adjustments {met1 0.2 met2 0.1 met3 0.05 met4 0.05 met5 0.0}
set congestion_iterations 50

# Setup margin of the repair on global-route parasitics
# The reduction's second compare met setup by 0.375 ns on global-route parasitics and missed it by
# 0.142 ns once routed and extracted (runs top-grt-8 and top-route-3), a path of small gates in the
# column that repair had no reason to size up.
set grt_setup_margin 0.4

# Antennas
# The lane's abstract gives each signal pin the gate and diffusion areas on its net, and the SRAM's
# run-time LEF has its own.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 3
set antenna_ratio_margin 30

# Detailed routing
# The router's last passes alternate between a pass over the tiles with markers, seconds long, and one
# over every tile, about 10 minutes in the lane. The lane's knot cleared by the thirteenth pass and
# the top's markers by the eleventh (runs lane-route-7 and top-route-6), and what was left then stayed.
set route_end_iteration 20

# Repair rounds on the detailed routes, and the margin of their electrical repair on extracted parasitics
set route_repair_rounds 4
set route_repair_margin 10
set route_repair_window 10.0

# Fill, decaps first
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Extraction rules of the kit, by corner
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules {slow max typical nom fast min}

# Routing obstructions over each lane on the lane's layers, short of its pin edge on the pin layer so
# that the pins are reached from outside the outline. They reach the die's north and south edges too:
# through the margins beside a lane, the router took the clock of lane 0 round lane 1 on met1 and met2,
# 2,200 um of wire that made it 0.55 ns later than lane 1's.
proc close_lane_interiors {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set depth [expr {round($::lane_pin_depth * [$block getDbUnitsPerMicron])}]
  set closed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpdtc_lane"} continue
    set box [$inst getBBox]
    # R0 lanes have their pins on the east edge, mirrored ones on the west
    set pins_east [expr {[$inst getOrient] eq "R0"}]
    foreach name $::lane_layers {
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$name eq $::lane_pin_layer} {
        if {$pins_east} { set x1 [expr {$x1 - $depth}] } else { set x0 [expr {$x0 + $depth}] }
      }
      odb::dbObstruction_create $block [$tech findLayer $name] $x0 [[$block getDieArea] yMin] $x1 [[$block getDieArea] yMax]
      incr closed
    }
  }
  puts "Closed $closed lane areas to top-level routing"
}

# Sinks of the nets across the lanes
# A net that crosses a lane runs on met5 for over 770 um, about 2,000 um2 of side area, and the kit's
# side-area ratio allows that only over about 1 um2 of gate; diodes raise the allowed ratio too slowly
# to make up for it. Global routing left 19 such nets over the limit into buffers and multiplexers in
# the column and the west-end strip (run top-grt-10). Every cell input on a net with terminals on both
# sides of a lane gets the 1.485 um2 gate of a buf_16: a buffer becomes a buf_16, and any other cell
# gets a buf_16 ahead of it. Lane inputs carry a buf_16 of their own. Clock nets are left to the tree.
proc strengthen_crossing_sinks {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpdtc_lane"} { lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
  }
  set swapped 0
  set inserted 0
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set xs {}
    set clock 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[regexp {__clk(buf|dlybuf|inv)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { set box [$bpin getBBox]; lappend xs [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
    if {$clock || [llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set crosses 0
    foreach lane $lanes { if {$x0 < [lindex $lane 0] && $x1 > [lindex $lane 1]} { set crosses 1 } }
    if {!$crosses} continue
    incr crossing
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq $::diode_cell} continue
      if {[regexp {__buf_16$} [$master getName]]} continue
      if {[regexp {__buf_[0-9]+$} [$master getName]]} {
        $inst swapMaster $buffer
        incr swapped
        continue
      }
      set receiver [odb::dbInst_create $block $buffer crossing_receiver_$inserted]
      set location [$inst getLocation]
      $receiver setLocation [lindex $location 0] [lindex $location 1]
      $receiver setPlacementStatus PLACED
      set sink_net [odb::dbNet_create $block crossing_receiver_net_$inserted]
      $iterm disconnect
      $iterm connect $sink_net
      [$receiver findITerm A] connect $net
      [$receiver findITerm X] connect $sink_net
      incr inserted
    }
  }
  global_connect
  puts "Nets across a lane: $crossing; buffers made buf_16: $swapped; buf_16 put ahead of other cells: $inserted"
}

# Antenna repair, with the diodes' supplies
# Where the diodes that repair adds find no row, beside a lane pin in the plain channel, legalization
# fails; the diodes left outside the rows come out again, and those nets stay in the antenna report.
proc repair_top_antennas {iterations} {
  set block [ord::get_db_block]
  if {[catch {repair_antennas $::diode_cell -diode_only -iterations $iterations -ratio_margin $::antenna_ratio_margin -allow_congestion} message]} {
    puts "Antenna repair stopped: $message"
    set rows [lmap row [$block getRows] { $row getBBox }]
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::diode_cell} continue
      set box [$inst getBBox]
      set in_row 0
      foreach row $rows {
        if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]} {
          set in_row 1
          break
        }
      }
      if {!$in_row} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "Antenna diodes outside the rows removed: $removed"
    detailed_placement -max_displacement {2000 400}
  }
  global_connect
}

# Met5 tracks beside the top's supply straps
# Global routing takes a met5 track as free where no strap shape covers it, but a wire there also needs
# the layer's spacing to the strap, so the tracks on either side of each 3.2 um strap are no use to the
# detailed router. Over the lanes no net can leave met5 for another layer, so a net that global routing
# gave such a track has to jog on met5 to a neighbour's: net3892's guide over lane 1 was the routing
# tile 565.8 to 572.7 um, whose tracks at 566.1 and 569.5 um lie beside and under the VPWR strap at
# 568.92 um, and the detailed router took it and four other nets across tracks 579.7 to 610.3 um in
# 1.6 um jogs, ending in the four met5 shorts of run top-route-8. Each strap gets a routing obstruction
# over its length from the nearest clear track below to the nearest clear track above, each side short
# of that track's wire by the layer's spacing, so that both routers see the same tracks. Region
# adjustments of global routing were tried first: on tiles whose capacity the strap had already
# lowered they took it below zero, and met5's capacity came out at 36 million tracks.
proc strap_track_blockages {layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] ne "HORIZONTAL"} { error "strap_track_blockages: $layer_name is not a horizontal layer" }
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set pitch [$layer getPitch]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set blockages {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] - [$box xMin] < 100 * $pitch} continue
        set blocked {}
        foreach y $tracks {
          if {$y + $half_width + $spacing > [$box yMin] && $y - $half_width - $spacing < [$box yMax]} { lappend blocked $y }
        }
        if {![llength $blocked]} continue
        set y0 [expr {[tcl::mathfunc::min {*}$blocked] - $pitch + $half_width + $spacing}]
        set y1 [expr {[tcl::mathfunc::max {*}$blocked] + $pitch - $half_width - $spacing}]
        lappend blockages [list [$box xMin] $y0 [$box xMax] $y1 [llength $blocked]]
      }
    }
  }
  return $blockages
}

proc block_strap_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks 0
  foreach blockage [strap_track_blockages $layer_name] {
    lassign $blockage x0 y0 x1 y1 count
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr tracks $count
  }
  puts "Supply straps on $layer_name: [llength [strap_track_blockages $layer_name]] routing obstructions over $tracks tracks that the straps cover or crowd"
}

# Global routing settings of every top session that routes: layers and their adjustments. The
# obstructions over the lanes and beside the straps are made once, before the first global route, and
# stay in the database until the final stage.
proc global_routing_settings {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
