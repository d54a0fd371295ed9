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
report_design_area
report_design_area > $reports/place_area.txt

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
