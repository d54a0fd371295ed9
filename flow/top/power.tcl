# Top-level power grid: the middle column's met4/met5 mesh, met5 pairs across the lanes, SRAMs and lanes tied in

# Supplies, the SRAMs' vccd1 and vssd1 and the lanes' pins included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Strip and middle column
# The met5 pairs run the whole strip and tie the lanes' met4 supply pins. Each strap is centred between
# two met5 tracks, so a pair every 32 tracks takes 4 of them and leaves 28 for the buses of lanes 0
# and 3 and the west-end pins, which cross lanes 1 and 2 on met5. The met4 straps stay in the column
# and the port strip.
define_pdn_grid -name top -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width $met4_width -pitch $met4_pitch \
  -offset [expr {$column_x0 - $core_x0 + $met4_pitch / 2}] -number_of_straps [expr {int($column / $met4_pitch)}]
add_pdn_stripe -grid top -layer met4 -width $met4_width -spacing 4.0 -pitch $met4_pitch -offset 2.0 -number_of_straps 1
add_pdn_stripe -grid top -layer met5 -width $met5_width -spacing $met5_spacing -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAMs: the met5 pairs cross the met4 sides of the macro's ring
define_pdn_grid -name sram -macro -cells [$sram_master getName] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Lanes
define_pdn_grid -name lane -macro -cells mpdtc_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {met4 met5}

pdngen

foreach net {VPWR VGND} { check_power_grid -net $net }

# Every supply pin of every instance must be on the grid's nets.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }

# The lanes' met5 shapes are their SRAM supply straps, drawn midway between the top's met5 pairs. Sign-off
# counts a top wire inside a lane's obstruction as a short, so each must keep the met5 spacing from every
# top met5 strap.
set tech [[ord::get_db] getTech]
set met5_spacing [[$tech findLayer met5] getSpacing]
set met5_straps {}
foreach net {VPWR VGND} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} { lappend met5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
set lane_shapes 0
set too_close 0
foreach lane $lanes {
  # Lanes stand R0 or MY, so only x is mirrored.
  set lane_box [$lane getBBox]
  foreach obstruction [[$lane getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "met5"} continue
    if {[$lane getOrient] eq "MY"} {
      set x0 [expr {[$lane_box xMax] - [$obstruction xMax]}]
      set x1 [expr {[$lane_box xMax] - [$obstruction xMin]}]
    } else {
      set x0 [expr {[$lane_box xMin] + [$obstruction xMin]}]
      set x1 [expr {[$lane_box xMin] + [$obstruction xMax]}]
    }
    set y0 [expr {[$lane_box yMin] + [$obstruction yMin]}]
    set y1 [expr {[$lane_box yMin] + [$obstruction yMax]}]
    incr lane_shapes
    foreach strap $met5_straps {
      lassign $strap x_low y_low x_high y_high
      if {$x_low < $x1 + $met5_spacing && $x_high > $x0 - $met5_spacing &&
          $y_low < $y1 + $met5_spacing && $y_high > $y0 - $met5_spacing} {
        puts "Lane met5 shape of [$lane getName] at $x0 $y0 $x1 $y1 too close to a top met5 strap"
        incr too_close
      }
    }
  }
}
puts "Lane met5 shapes: $lane_shapes, $too_close too close to the top's met5 straps"
if {$too_close} { error "$too_close lane met5 shapes are too close to the top's met5 straps" }
