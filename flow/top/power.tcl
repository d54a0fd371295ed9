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
# two met5 tracks, so a pair every 16 tracks takes 4 of them and leaves 12 for the buses of lanes 0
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

# The lanes' met5 shapes are their SRAM supply straps, drawn under the top's met5 pairs. Each must lie
# inside one of the top's met5 straps, or the two grids would short or leave a gap.
set met5_straps {}
foreach net {VPWR VGND} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} { lappend met5_straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] }
    }
  }
}
set uncovered 0
foreach lane $lanes {
  set transform [$lane getTransform]
  foreach obstruction [[$lane getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "met5"} continue
    set rect [$obstruction getBox]
    $transform apply $rect
    set covered 0
    foreach strap $met5_straps {
      lassign $strap y_low y_high x_low x_high
      if {$y_low <= [$rect yMin] && $y_high >= [$rect yMax] && $x_low <= [$rect xMin] && $x_high >= [$rect xMax]} { set covered 1 }
    }
    if {!$covered} {
      puts "Lane met5 shape of [$lane getName] outside the top's met5 straps: [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      incr uncovered
    }
  }
}
if {$uncovered} { error "$uncovered lane met5 shapes lie outside the top's met5 straps" }
