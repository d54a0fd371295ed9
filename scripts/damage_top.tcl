# Damaged copy of a top-level database for the failure test of the floorplan figures: DAMAGE_IN, DAMAGE_OUT and DAMAGE (a list of faults)
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach fault $::env(DAMAGE) {
  switch $fault {
    lane_moved {
      set lane [$block findInst u_lane1]
      $lane setPlacementStatus PLACED
      lassign [$lane getLocation] x y
      $lane setLocation [expr {$x - 20 * $dbu}] $y
    }
    pin_moved {
      set bpin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [$box getDX]
      set height [$box getDY]
      set x [$box xMin]
      odb::dbBox_destroy $box
      set top [[$block getDieArea] yMax]
      odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
    }
    lane_clock_weak {
      set buffer [$block findInst clk_u_lane0]
      if {$buffer eq "NULL"} { error "no clock buffer clk_u_lane0" }
      $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    }
    default { error "unknown fault $fault" }
  }
  puts "Applied $fault"
}
write_db $::env(DAMAGE_OUT)
