# Top-level placement reports: setup at the slow corner, hold at the fast one, utilization and a picture
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage $reports 3_place
check_setup -verbose > $reports/3_place_check_setup.rpt
set summary [open $reports/3_place_summary.txt a]
puts $summary "lane timing views: [expr {$lane_views ? {read} : {none, paths into and out of the lanes untimed}}]"
close $summary

# Utilization
# The top's own cells and SRAMs over the middle column, that is the core less the lanes and the channels.
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 srams 0.0 lanes 0.0 channels 0.0]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getName] {
    mpdtc_lane { dict set areas lanes [expr {[dict get $areas lanes] + $area}] }
    sky130_sram_* { dict set areas srams [expr {[dict get $areas srams] + $area}] }
    default {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} { incr taps } else { incr cells }
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  dict set areas channels [expr {[dict get $areas channels] + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set column_area [expr {$core_area - [dict get $areas lanes] - [dict get $areas channels]}]
set summary [open $reports/3_place_utilization.txt w]
puts $summary [format "cells %d and taps %d, their area %.0f um2, SRAM area %.0f um2" $cells $taps [dict get $areas cells] [dict get $areas srams]]
puts $summary [format "core %.0f um2, lanes %.0f um2, channels %.0f um2, middle column %.0f um2" \
  $core_area [dict get $areas lanes] [dict get $areas channels] $column_area]
puts $summary [format "top utilization %.1f%%" [expr {100.0 * ([dict get $areas cells] + [dict get $areas srams]) / $column_area}]]
close $summary

# Picture
# Boxes in um for image.py: the die, channels, lanes, SRAMs, flops and other cells (taps left out)
set boxes [open $reports/3_place_boxes.txt w]
proc box_line {kind box} {
  set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
    [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]
}
puts $boxes [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { puts $boxes [box_line channel [$blockage getBBox]] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  switch -glob [$master getName] {
    mpdtc_lane { set kind lane }
    sky130_sram_* { set kind sram }
    sky130_fd_sc_hd__sdf* - sky130_fd_sc_hd__df* { set kind flop }
    default { set kind cell }
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
close $boxes
exec -ignorestderr $::env(PYTHON_EXE) flow/top/image.py $reports/3_place_boxes.txt $reports/place.png
