# Top-level floorplan: the strip of four lanes around the middle column, pins, taps, power grid and scan flops
source flow/top/setup.tcl

read_views
read_lef $::env(LANE_LEF)
read_corners
read_lane_views
read_verilog $top_dir/1_synth.v
link_design $design
read_constraints $flow_sdc
design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Lanes west to east, and the coefficient tables
set lanes {}
set tables {}
foreach inst [find_macros] {
  switch -glob [[$inst getMaster] getName] {
    mpdtc_lane { lappend lanes [list [$inst getName] $inst] }
    sky130_sram_* { lappend tables [list [$inst getName] $inst] }
  }
}
set lanes [lmap entry [lsort -index 0 $lanes] { lindex $entry 1 }]
set table_a [lindex [lsearch -inline -glob -index 0 $tables *u_table_a.*] 1]
set table_b [lindex [lsearch -inline -glob -index 0 $tables *u_table_b.*] 1]
if {[llength $lanes] != 4 || $table_a eq "" || $table_b eq ""} {
  error "expected four lanes and both coefficient tables, found [llength $lanes] lanes and [llength $tables] SRAMs"
}

# Sizes
# The core is exactly as tall as a lane. The middle column is never narrower than the SRAM row:
# two macros, the command gap between them and the space to the lanes on either side.
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master [$table_a getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set site_width 0.46
set row_height 2.72

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set column_by_area [expr {($cell_area * $cell_growth + 2 * $sram_width * $sram_height) / $column_utilization / $lane_height}]
set column_by_srams [expr {2 * $sram_width + $sram_gap + 2 * $sram_side}]
set outside_column [expr {$port_strip + 4 * $lane_width + 2 * $channel}]
if {$frozen_column < $column_by_srams} {
  error "the held middle column of $frozen_column um is narrower than the SRAM row"
}
set core_width [expr {round(($outside_column + $frozen_column) / $site_width) * $site_width}]
set column [expr {$core_width - $outside_column}]
puts [format "Cell area %.0f um2 after scan, middle column %.2f um by area, %.2f by the SRAM row, %.2f used" \
  $cell_area $column_by_area $column_by_srams $column]

# Outline
# The core width is a whole number of sites, and the margins sit on the site and row grids. At 16.32 um
# the SRAMs' north edges lie 0.18 um below a boundary of the 6.9 um global-routing tiles, so no tile
# above them is left half blocked.
set core_x0 [expr {33 * $site_width}]
set core_y0 [expr {$core_margin_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $lane_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set lane0_x [expr {$core_x0 + $port_strip}]
set column_x0 [expr {$lane0_x + 2 * $lane_width + $channel}]
set column_x1 [expr {$column_x0 + $column}]
set lane_x [list $lane0_x [expr {$lane0_x + $lane_width + $channel}] $column_x1 [expr {$column_x1 + $lane_width + $channel}]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, port strip %.2f um, channels %.2f um, middle column %.2f to %.2f um" \
  $die_x1 $die_y1 $core_width $lane_height $port_strip $channel $column_x0 $column_x1]

# Lanes
# Lanes 0 and 1 stand as drawn and lanes 2 and 3 are mirrored, so every lane's pin edge faces the middle.
foreach inst $lanes x $lane_x orient {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Coefficient SRAMs
# Port 0 lies on the macro's south and west edges as drawn. Turned R180 on the west and mirrored MX on
# the east, both macros show their port-0 pins north, to the logic, and towards the gap between them.
set side [expr {($column - 2 * $sram_width - $sram_gap) / 2.0}]
set table_a_x [expr {$column_x0 + $side}]
set table_b_x [expr {$table_a_x + $sram_width + $sram_gap}]
place_macro -macro_name [$table_a getName] -location [list $table_a_x $core_y0] -orientation R180 -exact
place_macro -macro_name [$table_b getName] -location [list $table_b_x $core_y0] -orientation MX -exact
$table_a setPlacementStatus FIRM
$table_b setPlacementStatus FIRM

# All 79 port-0 pins must now lie on the north edge (70) or on the edge facing the gap (9).
foreach table [list $table_a $table_b] facing {east west} {
  set box [$table getBBox]
  set north 0
  set side 0
  foreach iterm [$table getITerms] {
    if {![regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] == [$box yMax]} { incr north }
    if {$facing eq "east" ? [$pin xMax] == [$box xMax] : [$pin xMin] == [$box xMin]} { incr side }
  }
  if {$north + $side != 79} { error "[$table getName]: $north port-0 pins north and $side $facing, not all 79" }
  puts "[$table getName]: $north port-0 pins on the north edge, $side on the $facing edge"
}

# Rows
# Rows stay only in the port strip and the middle column, clear of every macro by the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_strip [expr {[um [$box xMax]] <= $lane0_x}]
  set in_column [expr {[um [$box xMin]] >= $column_x0 && [um [$box xMax]] <= $column_x1}]
  if {!$in_strip && !$in_column} { odb::dbRow_destroy $row }
}

# Channels
# The channels between lanes are plain, so they are closed to placement outright.
foreach x0 [list [expr {$lane0_x + $lane_width}] [expr {$column_x1 + $lane_width}]] {
  create_blockage -region [list $x0 $core_y0 [expr {$x0 + $channel}] $core_y1]
}

# Channel mouths
# The placer fills the gaps beside the SRAMs, and global routing then overflows at their mouths.
# Soft blockages keep global placement out of them and still let repair buffers in.
set sram_top [expr {$core_y0 + $sram_height}]
create_blockage -soft -region [list $column_x0 $core_y0 $table_a_x $sram_top]
create_blockage -soft -region [list [expr {$table_a_x + $sram_width}] $core_y0 $table_b_x $sram_top]
create_blockage -soft -region [list [expr {$table_b_x + $sram_width}] $core_y0 $column_x1 $sram_top]

# Pins
# A group is centred on its point along the edge, one pin per pitch, on the tracks of its layer.
proc place_pin_group {names layer edge centre pitch} {
  global die_x1 die_y1
  set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set x [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}]
    set y [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $x $die_y1] -pin_size {0.28 2.0} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.28 2.0} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {2.0 0.3} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# North edge: the stream over the west half of the column, the status word over the east half
set stream_pins [concat in_valid in_first in_last [bus in_data 32] in_ready]
set status_pins [concat status_valid [bus status_data 32]]
place_pin_group $stream_pins met2 north [expr {$column_x0 + $column / 4.0}] $north_pin_pitch
place_pin_group $status_pins met2 north [expr {$column_x0 + 3 * $column / 4.0}] $north_pin_pitch

# South edge: the command in the gap between the SRAMs
place_pin_group [concat cmd_valid [bus cmd_data 8]] met2 south [expr {$table_a_x + $sram_width + $sram_gap / 2.0}] $south_pin_pitch

# West end: reset and test pins on met3 just north of the clock
set west_pins [concat rst_n scan_en test_mode [bus scan_in 10] [bus scan_out 10]]
place_pin_group $west_pins met3 west [expr {$core_y0 + $lane_height / 2.0 + 40.0}] $west_pin_pitch

# The clock enters on met5 for its trunk, on the track halfway between two power pairs near mid-height.
set pair_centre [expr {$core_y0 + $met5_offset + $met5_width + $met5_spacing / 2.0}]
set pairs [expr {round(($lane_height / 2.0 - $met5_pitch / 2.0) / $met5_pitch)}]
set gap_centre [expr {$pair_centre + $met5_pitch / 2.0 + $pairs * $met5_pitch}]
set clock_y [expr {round(($gap_centre - 1.7) / 3.4) * 3.4 + 1.7}]
place_pin -pin_name clk -layer met5 -location [list 0 $clock_y] -pin_size {3.2 1.6} -force_to_die_boundary

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Scan flops
# Placement sees the final cells; the chains are stitched by location after global placement.
source flow/top/scan.tcl
replace_top_scan_flops

source flow/top/power.tcl

report_design_area
save_stage $top_dir/2_floorplan.odb
