# Lane electrical repair, detailed placement and placed timing
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lane/setup.tcl

open_stage $lane_dir/3_1_gplace.odb
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Boundary buffers
# Every input drives one buf_16 and every output comes from one, so that the top sees the same pin load,
# drive and antenna areas from the lane's placement to its routing. The buf_16's 1.485 um2 of gate lets
# the top's met5 wires across lanes 1 and 2 meet the side-area ratio with the pin's diode, which the
# gates of 0.13 to 0.3 um2 behind the pins could not (run top-route-3). Repair leaves the pin nets as they
# are; the buffers themselves stay open to it, since repair can put no buffer ahead of a fixed cell's pin.
set boundary_buffer sky130_fd_sc_hd__buf_16
buffer_ports -inputs -outputs -buffer_cell $boundary_buffer
set block [ord::get_db_block]
set boundary_cells {}
set unused {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $boundary_buffer} continue
    [$iterm getInst] getName
  }]
  # The reset arrives with two buf_16 from synthesis already, which buffer_ports leaves as they are.
  if {[llength $buffers] >= 1 && [llength $buffers] == [llength [$net getITerms]]} {
    lappend boundary_cells {*}$buffers
  } elseif {[llength [$net getITerms]] == 0} {
    lappend unused [$bterm getName]
  } else {
    error "port [$bterm getName] has [llength $buffers] boundary buffers among [llength [$net getITerms]] cell pins"
  }
}
puts "Boundary buffers: [llength $boundary_cells]; inputs that drive nothing: [llength $unused] ([join $unused])"

# Scan-enable tree
# Left to repair, the enable's 2,600 loads came out as 24 nets of 70 to 133 loads, each spread over about
# 200 x 200 um and overlapping five or six others. Their wires crossed the knot of cells that the detailed
# router never cleared (run lane-route-5). Loads are split by location into clusters, each driven by a leaf
# buffer at its centre, and the leaves into groups under a branch buffer, which the boundary buffer drives.
set scan_enable_leaf_loads 24
set scan_enable_branch_leaves 8
set scan_enable_leaf sky130_fd_sc_hd__buf_4
set scan_enable_branch sky130_fd_sc_hd__buf_8

proc bisect_points {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [bisect_points [lrange $points 0 [expr {$half - 1}]] $size] [bisect_points [lrange $points $half end] $size]]
}

# One buffer for each cluster of loads, at the cluster's centre; returns the buffers' input pins as points
proc drive_clusters {block points size master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach cluster [bisect_points $points $size] {
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap point $cluster { lindex $point 0 }] +]]] / [llength $cluster])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap point $cluster { lindex $point 1 }] +]]] / [llength $cluster])}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_$index]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

set block [ord::get_db_block]
set scan_enable_pin_net [[$block findBTerm scan_en] getNet]
set scan_enable_root [lindex [lmap iterm [$scan_enable_pin_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $boundary_buffer} continue
  $iterm getInst
}] 0]
set scan_enable_net [[$scan_enable_root findITerm X] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set leaves [drive_clusters $block $loads $scan_enable_leaf_loads $scan_enable_leaf scan_enable_leaf]
set branches [drive_clusters $block $leaves $scan_enable_branch_leaves $scan_enable_branch scan_enable_branch]
foreach branch $branches { [lindex $branch 2] connect $scan_enable_net }
puts "Scan-enable tree: [llength $loads] loads, [llength $leaves] leaf buffers, [llength $branches] branch buffers"

repair_design

# Antenna diodes at the input pins
# The top's wires to lanes 0 and 3 cross lanes 1 and 2 on met5 for up to 1.5 mm, and the top has no row
# near those pins for a diode. A diode beside each input pin inside the lane protects the lane's gates,
# and the lane's abstract declares its area on the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set diode [odb::dbInst_create $block $diode_master pin_diode_$diodes]
  $diode setLocation [expr {[$core xMax] - [$diode_master getWidth]}] [expr {[$pin_box yMin] - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$bterm getNet]
  incr diodes
}
puts "Antenna diodes: $diodes at the input pins"
global_connect
set_boundary_dont_touch 1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $reports place
tee -file $reports/place_area.txt {report_design_area}

# Placement picture, drawn by KLayout from boxes in um (taps left out)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc box_line {kind box dbu} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set boxes [open $reports/place_boxes.txt w]
puts $boxes [box_line die [[ord::get_db_block] getDieArea] $dbu]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes [box_line sram [$inst getBBox] $dbu]
  } elseif {[$master getType] eq "CORE"} {
    puts $boxes [box_line [expr {[$master isSequential] ? "flop" : "cell"}] [$inst getBBox] $dbu]
  }
}
close $boxes
exec -ignorestderr $::env(PYTHON_EXE) flow/top/image.py $reports/place_boxes.txt $reports/place.png

save_stage $lane_dir/3_place.odb
write_verilog $lane_dir/3_place.v.tmp
file rename -force $lane_dir/3_place.v.tmp $lane_dir/3_place.v
