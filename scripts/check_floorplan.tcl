# Holds a placed lane database and the flow's settings to the floorplan and scan targets; exits non-zero on any failure
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lane/setup.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc verdict {pass item message} {
  global failed
  puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $message"
  if {!$pass} { set failed 1 }
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set macros [find_macros]
verdict [expr {[llength $macros] == 1}] sram "[llength $macros] macro(s) in the lane"
set sram [lindex $macros 0]
set sram_box [$sram getBBox]

# Utilization: cells, taps and the SRAM over the core
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $core_utilization) <= 0.05}] utilization \
  [format "%.1f%% of the core %s x %s um, target %.0f%% within 5 points" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $core_utilization}]]

# SRAM inside the die, flush with the outer (west) core edge and with the south edge
set inside [expr {[$sram_box xMin] >= [$die xMin] && [$sram_box yMin] >= [$die yMin] && [$sram_box xMax] <= [$die xMax] && [$sram_box yMax] <= [$die yMax]}]
verdict $inside sram_inside "[$sram getName] at ([um [$sram_box xMin]], [um [$sram_box yMin]]) - ([um [$sram_box xMax]], [um [$sram_box yMax]])"
verdict [expr {[$sram_box xMin] == [$core xMin]}] sram_flush "west edge at [um [$sram_box xMin]] um, core edge at [um [$core xMin]] um"
verdict [expr {[$sram_box yMin] == [$core yMin]}] sram_south "south edge at [um [$sram_box yMin]] um, core edge at [um [$core yMin]] um"

# Port-0 long edge facing north, into the lane
set port_zero 0
set facing 0
foreach iterm [$sram getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} continue
  incr port_zero
  if {[[$iterm getBBox] yMax] == [$sram_box yMax]} { incr facing }
}
verdict [expr {$facing * 10 >= $port_zero * 8}] sram_orientation "[$sram getOrient] puts $facing of $port_zero port-0 pins on the north edge"

# Keep-out around the SRAM free of cells
set halo [expr {round($sram_halo * $dbu)}]
set keepout [odb::new_Rect [expr {[$sram_box xMin] - $halo}] [expr {[$sram_box yMin] - $halo}] [expr {[$sram_box xMax] + $halo}] [expr {[$sram_box yMax] + $halo}]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $sram} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] sram_keepout "[llength $intruders] cells within $sram_halo um of the SRAM [lrange $intruders 0 4]"

# Every signal pin on the inner (east) edge
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} { lappend off_edge [$bterm getName] }
    }
  }
}
verdict [expr {![llength $off_edge]}] pins_east "[llength $off_edge] signal pins off the east edge [lrange $off_edge 0 4]"

# Routing layers: met4 at most in the settings, and no signal pin above it
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer met4] getRoutingLevel]
verdict [expr {[[$tech findLayer $max_routing_layer] getRoutingLevel] <= $top_level}] routing_layers "max_routing_layer is $max_routing_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above met4"

# Scan: every flop a scan flop, each chain from scan_in[k] through scan flops to scan_out[k], scan_en on every SCE
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {![llength $plain_flops]}] scan_replaced "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# Nets reachable from a net through buffers, which repair may insert on scan nets
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
      }
    }
  }
  return $found
}

set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set open_enable 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCE] getNet] ni $enable_nets} { incr open_enable }
}
verdict [expr {!$open_enable}] scan_enable "$open_enable scan flops with SCE not driven by scan_en"

proc next_in_chain {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} { lappend found [$iterm getInst] }
    }
  }
  return $found
}

set visited [dict create]
set lengths {}
set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set broken ""
  set net $in_net
  while {1} {
    set nets [buffered_nets $net]
    set next [next_in_chain $nets]
    if {[llength $next] > 1} { set broken "net [$net getName] drives [llength $next] SCD pins"; break }
    if {![llength $next]} {
      if {[$out_bterm getNet] ni $nets} { set broken "ends at [$net getName], not at scan_out\[$chain\]" }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} { set broken "loops at [$inst getName]"; break }
    dict set visited [$inst getName] $chain
    if {$length} { lappend links [list $previous $inst] }
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  verdict [expr {$broken eq "" && $length > 0}] "scan_chain_$chain" "$length scan flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
}
set stitched [dict size $visited]
verdict [expr {$stitched == [llength $scan_flops]}] scan_coverage "$stitched of [llength $scan_flops] scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= 0.05 * $longest}] scan_balance "chain lengths $lengths"

# Scan order: the links from each flop to the next on its chain, Manhattan between the cells' origins, against
# the length of a serpentine over bands of height h from which the chains are cut. In each edge group taken
# over B bands, a serpentine sweeps each band once along the core's width W and steps once to the next band,
# each link within a band moves less than h north or south, and the steps between bands and between the
# two groups move at most the core's height H each in all, so that
#   links <= 2 W (B_rising + B_falling) + (groups + 1) H + h (links).
# The bound holds for the locations at stitching; legalization moves the flops by much less than its margin.
set band [expr {round($scan_band_height * $dbu)}]
set link_length 0
foreach link $links {
  lassign [[lindex $link 0] getLocation] xa ya
  lassign [[lindex $link 1] getLocation] xb yb
  set link_length [expr {$link_length + abs($xa - $xb) + abs($ya - $yb)}]
}
set group_bands [dict create]
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  dict set group_bands [scan_flop_is_rising $inst] [expr {$y / $band}] 1
}
set bands 0
dict for {group rows} $group_bands { incr bands [dict size $rows] }
set bound [expr {2.0 * [$core dx] * $bands + ([dict size $group_bands] + 1.0) * [$core dy] + double($band) * [llength $links]}]
verdict [expr {$link_length <= $bound}] scan_order [format "%d links of %s um in all, bound %s um (%d bands of %s um, %d edge groups)" \
  [llength $links] [um $link_length] [um $bound] $bands $scan_band_height [dict size $group_bands]]

if {$failed} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
