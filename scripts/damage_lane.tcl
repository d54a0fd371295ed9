# Damaged copy of a lane database for the failure tests of the checks: DAMAGE_IN, DAMAGE_OUT and DAMAGE (a list of faults)
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram $inst }
}

$sram setPlacementStatus PLACED
foreach fault $::env(DAMAGE) {
  switch $fault {
    sram_off_edge {
      lassign [$sram getLocation] x y
      $sram setLocation [expr {$x + 40 * $dbu}] $y
    }
    sram_outside_die {
      lassign [$sram getLocation] x y
      $sram setLocation [expr {-50 * $dbu}] $y
    }
    pin_on_north {
      set bpin [lindex [[$block findBTerm res_valid] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      set top [[$block getDieArea] yMax]
      odb::dbBox_create $bpin $layer [expr {100 * $dbu}] [expr {$top - $dbu}] [expr {100 * $dbu + 300}] $top
    }
    open_supply {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
          [$inst findITerm VPWR] disconnect
          puts "Disconnected [$inst getName]/VPWR"
          break
        }
      }
    }
    scan_band_order {
      # The chains stitched again in the order of a sort whose keys run edge, position along a band, then band
      source flow/lib/scan.tcl
      source flow/lane/setup.tcl
      set_boundary_dont_touch 0
      foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { [$inst findITerm SCD] disconnect }
      }
      for {set chain 0} {$chain < $scan_chains} {incr chain} { [$block findBTerm "scan_out\[$chain\]"] disconnect }
      set keyed [scan_flop_keys $scan_band_height]
      set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] { lindex $entry end }]
      stitch_scan_order $flops $scan_chains [file rootname $::env(DAMAGE_OUT)]_chains.txt
      set_boundary_dont_touch 1
    }
    default { error "unknown fault $fault" }
  }
  puts "Applied $fault"
}
write_db $::env(DAMAGE_OUT)
