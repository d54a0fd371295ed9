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

# The second pass also joins the met3 and met4 sides of the SRAM's own rings, with via3 arrays whose cuts
# overlap the macro's own corner vias (via3.1 and via3.2 in the merged layout, run top-route-5). The
# rings' sides are joined inside the macro, so every supply via wholly inside it goes.
set bank [$sram getBBox]
set inside {}
foreach net {VPWR VGND} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax] &&
          [$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax]} { lappend inside $box }
    }
  }
}
foreach box $inside { odb::dbSBox_destroy $box }
puts "Supply vias inside [$sram getName] removed: [llength $inside]"

# SRAM supply
# The SRAM's LEF seals its met3 and met4 behind obstructions 0.62 um inside every edge, so its ring is reached
# only from met5, onto the ring's met4 sides, which run north-south in this orientation. The met5 straps lie
# midway between the top's met5 pairs, which then pass over the bank without touching them. Each crosses
# both sides of the ring and runs east over the keep-out to the lane's nearest met4 straps.
proc sram_supply_straps {sram pin net_name offset reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set met5 [$tech findLayer met5]
  set via [$tech findVia M4M5_PR]
  set net [$block findNet $net_name]
  set edge [[$sram getBBox] xMax]
  set width [expr {round($::sram_strap_width * $dbu)}]
  set pitch [expr {round($::sram_strap_pitch * $dbu)}]
  set swire [odb::dbSWire_create $net ROUTED]

  set sides {}
  foreach geometry [[$sram findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "met4" && [$rect dy] > [$rect dx]} { lappend sides $rect }
  }
  if {[llength $sides] != 2} { error "expected two north-south met4 sides of $pin on [$sram getName], found [llength $sides]" }
  set x_low [tcl::mathfunc::min {*}[lmap side $sides { $side xMin }]]
  set y_low [tcl::mathfunc::max {*}[lmap side $sides { $side yMin }]]
  set y_high [tcl::mathfunc::min {*}[lmap side $sides { $side yMax }]]

  set count 0
  for {set y [expr {round($offset * $dbu)}]} {$y + $width <= $y_high} {incr y $pitch} {
    if {$y < $y_low} continue
    set y_mid [expr {$y + $width / 2}]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
        if {[$box xMin] > $edge && [$box yMin] <= $y && [$box yMax] >= $y + $width} { lappend straps [list [$box xMin] [$box xMax]] }
      }
    }
    set straps [lrange [lsort -integer -index 0 $straps] 0 [expr {$reach - 1}]]
    if {[llength $straps] < $reach} { error "no lane met4 strap of $net_name east of the SRAM at y [expr {$y_mid / double($dbu)}]" }

    odb::dbSBox_create $swire $met5 $x_low $y [lindex $straps end 1] [expr {$y + $width}] STRIPE
    foreach side $sides {
      odb::dbSBox_create $swire $via [expr {([$side xMin] + [$side xMax]) / 2}] $y_mid STRIPE
    }
    foreach strap $straps {
      odb::dbSBox_create $swire $via [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y_mid STRIPE
    }
    incr count
  }
  if {$count == 0} { error "no met5 strap of $net_name fits over [$sram getName]" }
  puts "SRAM supply: $count met5 straps of $net_name over [$sram getName]"
}

sram_supply_straps $sram vccd1 VPWR $sram_strap_power_offset 2
sram_supply_straps $sram vssd1 VGND $sram_strap_ground_offset 2

# Strap ends over the bank
# Three of the bank's data pins (din0) come up right under the south ends of met4 straps, at the edge of
# the keep-out, and the detailed router left a met4 short against each of those ends in two runs (x 201.2,
# 282.8 and 364.4 um, runs lane-route-5 and lane-route-6). Closing met4 round the ends left the pins no way
# out (run lane-route-6). The straps that end at the keep-out start two rows higher instead, still below
# their first via, so that the pins' wires can turn there.
set bank_top [[$sram getBBox] yMax]
set end_reach [expr {round(($sram_halo + $row_height) * $dbu)}]
set end_trim [expr {round(2 * $row_height * $dbu)}]
set trimmed 0
set trimmed_pins 0
set removed_vias 0
foreach net {VPWR VGND} {
  set wires [[$block findNet $net] getSWires]
  set ends {}
  foreach wire $wires {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
      if {[$box yMin] < $bank_top || [$box yMin] > $bank_top + $end_reach} continue
      lappend ends [list $wire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach end $ends {
    lassign $end wire box x0 y0 x1 y1
    set layer [$box getTechLayer]
    set vias {}
    foreach other_wire $wires {
      foreach other [$other_wire getWires] {
        if {[$other isVia] && [$other xMin] >= $x0 && [$other xMax] <= $x1 && [$other yMin] >= $y0 && [$other yMax] <= $y0 + $end_trim} {
          lappend vias $other
        }
      }
    }
    foreach via $vias { odb::dbSBox_destroy $via }
    incr removed_vias [llength $vias]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer $x0 [expr {$y0 + $end_trim}] $x1 $y1 STRIPE
    incr trimmed

    # The strap is also a supply pin, whose shape the router keeps as it was drawn (run lane-route-8).
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[$pin_box getTechLayer] ne $layer || [$pin_box xMin] != $x0 || [$pin_box yMin] != $y0 ||
              [$pin_box xMax] != $x1 || [$pin_box yMax] != $y1} continue
          odb::dbBox_destroy $pin_box
          odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $end_trim}] $x1 $y1
          incr trimmed_pins
        }
      }
    }
  }
}
puts "Strap ends over the bank's keep-out: $trimmed straps and $trimmed_pins pin shapes start two rows higher, $removed_vias vias removed"
if {$trimmed_pins != $trimmed} { error "$trimmed straps shortened but $trimmed_pins of their pin shapes" }
