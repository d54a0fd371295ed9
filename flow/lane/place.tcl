# Lane electrical repair, detailed placement and placed timing
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lane/setup.tcl

open_stage $lane_dir/3_1_gplace.odb
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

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
