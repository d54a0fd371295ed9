# Floorplan and clock figures of a lane or top-level database against their targets; exits non-zero on any FAIL
source flow/lib/kit.tcl

set odb $::env(FIGURES_ODB)
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0
puts "Figures of $design from $odb"

proc verdict {pass item figure target} {
  puts [format "%s %-26s %-44s target %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure $target]
  if {!$pass} { set ::failed 1 }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Area of the placed instances: standard cells, taps and SRAMs
# Fill goes in after routing with decaps first, so decaps count as fill.
proc placed_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)_} [$master getName]] || [$master getName] eq "mpdtc_lane"} continue
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set lanes {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  if {[[$inst getMaster] getName] eq "mpdtc_lane"} { lappend lanes $inst }
}

# Pin side of each signal port, from the die edge its pins touch
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}

if {$design eq "mpdtc_lane"} {
  # Utilization: cells, taps and the SRAM over the core
  set utilization [expr {[placed_area [$block getInsts]] / $core_area}]
  verdict [expr {abs($utilization - 0.50) <= 0.05}] utilization \
    [format "%.1f%% of the %.0f um2 core" [expr {100 * $utilization}] $core_area] "50% within 5 points"

  # Every signal pin on the inner edge, east as drawn
  set off_edge {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {[pin_side $bterm] ne "east"} { lappend off_edge [$bterm getName] }
  }
  verdict [expr {![llength $off_edge]}] pins_inner_edge "[expr {$count - [llength $off_edge]}] of $count on the east edge [lrange $off_edge 0 3]" "all on the east edge"
} elseif {$design eq "mpdtc"} {
  if {[llength $lanes] != 4} {
    verdict 0 lanes "[llength $lanes] lane instances" "4"
    exit 1
  }
  lassign $lanes lane0 lane1 lane2 lane3
  set y0 [$core yMin]
  set y1 [$core yMax]

  # Channels between lanes 0 and 1 and between lanes 2 and 3
  set channels {}
  foreach {west east} [list $lane0 $lane1 $lane2 $lane3] name {channel_west channel_east} {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    lappend channels [expr {$x1 - $x0}]
    verdict [expr {$x1 > $x0 && $x1 - $x0 <= 40 * $dbu}] ${name}_width \
      [format "%.2f um between %s and %s" [um [expr {$x1 - $x0}]] [$west getName] [$east getName]] "at most 40 um"
    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mpdtc_lane"} continue
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] }
    }
    verdict [expr {![llength $inside]}] ${name}_cells "[llength $inside] instances [lrange $inside 0 2]" "none"
  }

  # Lanes 1 and 2 against the middle column
  # The column's rows stop at a lane's 5 um halo, so a gap of more than 10 um would be a channel.
  set column_x0 [[$lane1 getBBox] xMax]
  set column_x1 [[$lane2 getBBox] xMin]
  set row_x0 ""
  set row_x1 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $column_x0 || [$box xMax] > $column_x1} continue
    if {$row_x0 eq "" || [$box xMin] < $row_x0} { set row_x0 [$box xMin] }
    if {$row_x1 eq "" || [$box xMax] > $row_x1} { set row_x1 [$box xMax] }
  }
  if {$row_x0 eq ""} {
    verdict 0 middle_column "no rows between u_lane1 and u_lane2" "rows"
  } else {
    verdict [expr {$row_x0 - $column_x0 <= 10 * $dbu}] lane1_abuts_column \
      [format "column rows %.2f um east of u_lane1" [um [expr {$row_x0 - $column_x0}]]] "at most 10 um"
    verdict [expr {$column_x1 - $row_x1 <= 10 * $dbu}] lane2_abuts_column \
      [format "column rows %.2f um west of u_lane2" [um [expr {$column_x1 - $row_x1}]]] "at most 10 um"
  }

  # Utilization: the top's own cells, taps and SRAMs over the core less the lanes and channels
  set lane_area 0.0
  foreach lane $lanes {
    set box [$lane getBBox]
    set lane_area [expr {$lane_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set channel_area [expr {([um [lindex $channels 0]] + [um [lindex $channels 1]]) * [um [expr {$y1 - $y0}]]}]
  set own_area [expr {$core_area - $lane_area - $channel_area}]
  set utilization [expr {[placed_area [$block getInsts]] / $own_area}]
  verdict [expr {abs($utilization - 0.45) <= 0.05}] utilization \
    [format "%.1f%% of %.0f um2 (core less lanes and channels)" [expr {100 * $utilization}] $own_area] "45% within 5 points"

  # Outline: a 4:1 strip, within 5%
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 4.0) <= 0.2}] die_aspect \
    [format "%.3f:1 (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]] "4:1 within 5%"

  # Pin sides
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
      in_* - status_* { set side north }
      cmd_* { set side south }
      clk - rst_n - scan_en - test_mode - scan_in* - scan_out* { set side west }
      default { set side none }
    }
    incr count
    if {[pin_side $bterm] ne $side} { lappend wrong "$name:[join [pin_side $bterm] +]" }
  }
  verdict [expr {![llength $wrong]}] pin_sides "[expr {$count - [llength $wrong]}] of $count on their side [lrange $wrong 0 3]" \
    "in_*, status_* north; cmd_* south; clk, rst_n, scan_*, test_mode west"

  # Macro orientations
  set expected [list $lane0 R0 $lane1 R0 $lane2 MY $lane3 MY]
  foreach inst [find_macros] {
    if {[string match *u_table_a* [$inst getName]]} { lappend expected $inst R180 }
    if {[string match *u_table_b* [$inst getName]]} { lappend expected $inst MX }
  }
  if {[llength $expected] != 12} { verdict 0 macros "[expr {[llength $expected] / 2}] macros" "four lanes and u_table_a, u_table_b" }
  foreach {inst orient} $expected {
    verdict [expr {[$inst getOrient] eq $orient}] orientation "[$inst getName] [$inst getOrient]" $orient
  }
} else {
  verdict 0 design "$design" "mpdtc_lane or mpdtc"
  exit 1
}

# Clock tree
# Before the tree the clock port drives registers or clock gates directly, and skew has no meaning yet.
set port_loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend port_loads [[[$iterm getInst] getMaster] getName] }
}
set tree [expr {[llength $port_loads] > 0 && [llength [lsearch -all -inline -regexp $port_loads {__(s?e?df|sdlclkp|dlclkp)}]] == 0}]
set clock_required [expr {[info exists ::env(FIGURES_CLOCK)] && $::env(FIGURES_CLOCK) eq "required"}]
if {!$tree} {
  if {$clock_required} {
    verdict 0 clock_tree "no tree: [llength $port_loads] loads on the clk port net" "a built tree"
  } else {
    puts "OPEN clock: no tree in this database ([llength $port_loads] loads on the clk port net), skew and insertion delay not measured"
  }
} else {
  read_corners
  if {$design eq "mpdtc"} {
    read_liberty -corner slow $::env(LANE_LIB_SLOW)
    read_liberty -corner fast $::env(LANE_LIB_FAST)
  }
  read_sdc $::env(FIGURES_SDC)
  set_propagated_clock [all_clocks]

  # Parasitics
  if {[info exists ::env(FIGURES_SPEF_SLOW)] && $::env(FIGURES_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(FIGURES_SPEF_SLOW)
    read_spef -corner fast $::env(FIGURES_SPEF_FAST)
    set source "extracted"
  } else {
    set_parasitic_estimates
    estimate_parasitics -placement
    set source "placement-estimated"
  }
  puts "Clock figures with $source parasitics"

  # Register clock arrivals, as the port budgets count them
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} { verdict 0 clock_registers "no register reached by clk" "all registers" }
  foreach corner {slow fast} {
    set mean [expr {[dict get $means $corner] * 1e9}]
    set times [lsort -real [lmap {pin corners} $pins { expr {[dict get $corners $corner] * 1e9} }]]
    set spread [expr {max($mean - [lindex $times 0], [lindex $times end] - $mean)}]
    puts [format "FIGURE clock_insertion_%s_ns %.3f (registers %d, min %.3f, max %.3f)" $corner $mean [llength $times] [lindex $times 0] [lindex $times end]]
    puts [format "FIGURE clock_skew_%s_ns %.3f" $corner [expr {[lindex $times end] - [lindex $times 0]}]]
    verdict [expr {$spread <= 0.300}] clock_registers_$corner [format "every register within %.3f ns of the mean" $spread] "0.300 ns of the mean"

    # SRAM clock pins hang on the register tree
    foreach inst [find_macros] {
      if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
      set pin [lindex [get_pins [$inst getName]/clk0] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner] * 1e9}]
      verdict [expr {abs($arrival - $mean) <= 0.500}] sram_clock_$corner \
        [format "%s/clk0 %.3f ns, %+.3f from the mean" [$inst getName] $arrival [expr {$arrival - $mean}]] "0.500 ns of the mean"
    }
  }

  # The lanes' registers against the top's are timed flat, behind the lanes' own trees, by the lane clock
  # measure of scripts/flat_timing.tcl, which make floorplan-figures runs beside this script.
  if {$design eq "mpdtc"} {
    puts "Lane clocks: measured flat by flat timing's lane clock measure"
  }
}

if {$failed} {
  puts "FLOORPLAN FIGURES FAILED for $design"
  exit 1
}
puts "FLOORPLAN FIGURES PASSED for $design"
