# Lane floorplan: outline from the synthesized area, bank SRAM, pins, taps, power grid and scan flops
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lane/setup.tcl

read_views
read_corners
read_verilog $lane_dir/1_synth.v
link_design $design
set_dont_use_cells
read_constraints $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Bank SRAM, the lane's only macro
set macros [find_macros]
if {[llength $macros] != 1} { error "expected one SRAM in the lane, found [llength $macros]" }
set sram [lindex $macros 0]
set sram_master [$sram getMaster]

# Core size from the area after scan replacement
set cell_area 0.0
foreach inst [$block getInsts] {
  if {$inst eq $sram} continue
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set sram_area [expr {double([$sram_master getWidth]) * [$sram_master getHeight] / $dbu / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set width_by_area [expr {($cell_area * $cell_growth + $sram_area) / $core_utilization / $core_height}]
set core_width $frozen_core_width
puts [format "Core width %.2f um by area at %.0f%%, %.2f um held" $width_by_area [expr {100 * $core_utilization}] $core_width]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Cell area %.0f um2 after scan, SRAM %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Port-0 pins of the SRAM (din0, dout0, addr0, wmask0, csb0, web0, clk0)
proc port_zero_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
  return $pins
}

proc pins_on_edge {inst pins edge} {
  set box [$inst getBBox]
  set count 0
  foreach iterm $pins {
    set pin [$iterm getBBox]
    switch $edge {
      south { if {[$pin yMin] == [$box yMin]} { incr count } }
      north { if {[$pin yMax] == [$box yMax]} { incr count } }
      west { if {[$pin xMin] == [$box xMin]} { incr count } }
      east { if {[$pin xMax] == [$box xMax]} { incr count } }
    }
  }
  return $count
}

# Orientation that turns the long port-0 edge north, into the lane, and the short one east, away from the
# outer edge. No port-0 pin may face the core's west or south edge, against which the bank stands.
set best_score -1000
foreach orient {R0 R180 MX MY R90 R270 MXR90 MYR90} {
  $sram setOrient $orient
  set pins [port_zero_pins $sram]
  set score [expr {2 * [pins_on_edge $sram $pins north] + [pins_on_edge $sram $pins east] \
    - 4 * ([pins_on_edge $sram $pins west] + [pins_on_edge $sram $pins south])}]
  if {$score > $best_score} {
    set best_score $score
    set sram_orient $orient
  }
}
$sram setOrient $sram_orient
set pins [port_zero_pins $sram]
puts "SRAM [$sram getName]: $sram_orient puts [pins_on_edge $sram $pins north] of [llength $pins] port-0 pins on its north edge\
  and [pins_on_edge $sram $pins east] on its east edge"

# In the south-west corner, flush with the outer (west) and south core edges, so that no short rows are left
# beside it and the space north of it is one rectangle the full width of the lane. Beside the pin edge or in
# the middle of the outer edge, the bank left the datapath a narrow neck for its north-south wires, where
# met2 overflowed. The pins then face the middle column above the top's SRAMs.
set sram_bbox [$sram getBBox]
set sram_width [expr {double([$sram_bbox getDX]) / $dbu}]
set sram_height [expr {double([$sram_bbox getDY]) / $dbu}]
set sram_x $margin_x
set sram_y $margin_y
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $sram_orient -exact
$sram setPlacementStatus FIRM

# Keep-out around the SRAM
set keepout [list $sram_x [expr {$sram_y - $sram_halo}] \
  [expr {$sram_x + $sram_width + $sram_halo}] [expr {$sram_y + $sram_height + $sram_halo}]]
create_blockage -region $keepout -inst [$sram getName]

# Signal pins on the inner (east) edge, one group after another from north to south
proc bus_order {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> name_a - index_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> name_b - index_b
  if {$name_a ne $name_b} { return 0 }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

set ordered_pins {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched [lsort -command bus_order [lmap port [get_ports $pattern] { get_full_name $port }]]
    lappend names {*}$matched
  }
  lappend ordered_pins $names
}
set pin_count [llength [concat {*}$ordered_pins]]
if {$pin_count != [llength [get_ports *]]} { error "pin groups hold $pin_count of [llength [get_ports *]] ports" }

# The top's met5 supply pairs run over every lane. A crossing net whose pin lies under a pair would have
# to change tracks over lanes 1 and 2, where met4 is closed, so no pin takes a track that a met5 wire of
# minimum width could not use beside a pair (run top-route-5). The pair rows come from the top's grid, in
# the lane's coordinates: the lane stands on the top's core edge.
source flow/top/grid.tcl
set met5 [[[ord::get_db] getTech] findLayer met5]
set met5_clearance [expr {([$met5 getWidth] / 2.0 + [$met5 getSpacing]) / $dbu}]
set pair_y0 [expr {$met5_offset - $met5_width / 2}]
set pair_height [expr {2 * $met5_width + $met5_spacing}]
proc under_pair {y} {
  set phase [expr {fmod($y - $::pair_y0, $::met5_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $::met5_pitch}] }
  return [expr {$phase < $::pair_height + $::met5_clearance || $phase > $::met5_pitch - $::met5_clearance}]
}

# Pins from the core's north edge down, each on a met5 track of the top that no pair covers. Pins stand at
# least the pitch apart, so a free track lies between any two, and groups follow at the group gap.
set pin_y [expr {$die_height - $margin_y}]
set pin_y [expr {$pin_track_offset + floor(($pin_y - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
set pin_ys {}
set skipped 0
foreach names $ordered_pins {
  foreach name $names {
    while {[under_pair $pin_y]} {
      set pin_y [expr {$pin_y - $pin_track_pitch}]
      incr skipped
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $die_width $pin_y] -pin_size {1.0 0.3} -force_to_die_boundary
    lappend pin_ys $pin_y
    set pin_y [expr {$pin_y - $pin_pitch}]
  }
  set pin_y [expr {$pin_y + $pin_pitch - $pin_group_gap}]
}
if {[lindex $pin_ys end] < $margin_y} { error "the pins run below the core's south edge" }
puts [format "Pins: %d from %.2f to %.2f um on the east edge, %d tracks under the top's met5 pairs skipped" \
  [llength $pin_ys] [lindex $pin_ys end] [lindex $pin_ys 0] $skipped]

# The pin strip on met3 is closed between the pins' windows.
set met3 [[[ord::get_db] getTech] findLayer $pin_layer]
set strip_x0 [expr {round(($die_width - $pin_strip_depth) * $dbu)}]
set strip_x1 [expr {round($die_width * $dbu)}]
set gap_y0 0
foreach y [lsort -real $pin_ys] {
  set gap_y1 [expr {round(($y - $pin_window) * $dbu)}]
  odb::dbObstruction_create $block $met3 $strip_x0 $gap_y0 $strip_x1 $gap_y1
  set gap_y0 [expr {round(($y + $pin_window) * $dbu)}]
}
odb::dbObstruction_create $block $met3 $strip_x0 $gap_y0 $strip_x1 [expr {round($die_height * $dbu)}]

# Rows around the bank, and none in the pocket between the bank and the pin edge. Cells there would
# reach the datapath only through its mouth, 264 um wide, where met2 overflowed when the pocket was filled.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set pocket_x [expr {round(($sram_x + $sram_width) * $dbu)}]
set pocket_y [expr {round(($sram_y + $sram_height + $sram_halo) * $dbu)}]
set pocket_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $pocket_x && [$box yMax] <= $pocket_y} {
    odb::dbRow_destroy $row
    incr pocket_rows
  }
}
puts "Pocket beside the bank: $pocket_rows rows removed"

# Taps every 14 um keep each cell within the kit's 15 um of a tap.
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

replace_scan_flops

source flow/lane/pdn.tcl

save_stage $lane_dir/2_floorplan.odb
