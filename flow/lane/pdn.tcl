# Lane power grid: met1 rails, met3 and met4 straps with the supply pins on met4, and met5 only over the SRAM ring

# Supplies, the SRAM's vccd1 and vssd1 included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Standard cell grid
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 2}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Horizontal straps, in a second pass because pdngen will not stack rail vias through a met3 strap layer.
# Each strap lies on a rail of its own net (VPWR on odd row boundaries, VGND on even ones).
pdngen -reset
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core_existing -existing
define_pdn_grid -name straps -pins met4
add_pdn_stripe -grid straps -layer met3 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch $strap_pitch_horizontal -offset [expr {$strap_pitch_horizontal / 2 + $row_height - $strap_width / 2}]
add_pdn_connect -grid straps -layers {met3 met4}
pdngen

# SRAM supply
# The SRAM's LEF seals its met3 and met4 behind obstructions 0.62 um inside every edge, so its ring is reached
# only from met5, onto the ring's met4 pieces, which run east-west in this orientation. Each piece gets a met5
# strap of its own net over its full length, continued east over the keep-out to the lane's nearest met4 straps.
proc sram_supply_strap {sram pin net_name reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set met5 [$tech findLayer met5]
  set via [$tech findVia M4M5_PR]
  set net [$block findNet $net_name]
  set edge [[$sram getBBox] xMax]
  set swire [odb::dbSWire_create $net ROUTED]

  foreach geometry [[$sram findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} continue
    set y_low [$rect yMin]
    set y_high [$rect yMax]
    set y_mid [expr {($y_low + $y_high) / 2}]

    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
        if {[$box xMin] > $edge && [$box yMin] <= $y_low && [$box yMax] >= $y_high} { lappend straps [list [$box xMin] [$box xMax]] }
      }
    }
    set straps [lrange [lsort -integer -index 0 $straps] 0 [expr {$reach - 1}]]
    if {[llength $straps] < $reach} { error "no lane met4 strap of $net_name east of the SRAM at y $y_mid" }

    odb::dbSBox_create $swire $met5 [$rect xMin] $y_low [lindex $straps end 1] $y_high STRIPE
    for {set x [expr {[$rect xMin] + 2000}]} {$x < [$rect xMax] - 2000} {incr x 20000} {
      odb::dbSBox_create $swire $via $x $y_mid STRIPE
    }
    foreach strap $straps {
      odb::dbSBox_create $swire $via [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y_mid STRIPE
    }
  }
}

sram_supply_strap $sram vccd1 VPWR 2
sram_supply_strap $sram vssd1 VGND 2
