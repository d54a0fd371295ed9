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
# The lane's abstract has no antenna values, so its input pins get a gate area that the repair can
# work against. The SRAM's run-time LEF already has them.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 3
set antenna_ratio_margin 30
set macro_gate_area 0.06

# Detailed routing
# After its fourth pass the router spends about 7 minutes a pass on a few local knots, mostly on one
# thread, so it stops after twelve and what is left is reported (run top-route-2).
set route_end_iteration 12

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

# Gate area on every input pin of the lane master that has none
proc add_lane_gate_areas {} {
  set layer [[[ord::get_db] getTech] findLayer $::lane_pin_layer]
  set added 0
  foreach mterm [[[ord::get_db] findMaster mpdtc_lane] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm hasDefaultAntennaModel]} continue
    $mterm createDefaultAntennaModel
    [$mterm getDefaultAntennaModel] addGateAreaEntry $::macro_gate_area $layer
    incr added
  }
  puts "Gate area $::macro_gate_area um2 on $added lane input pins"
}
