# Power of one level by group at the sign-off workload, one corner per session (OpenSTA)
set design $::env(POWER_DESIGN)
set corner $::env(POWER_CORNER)
set reports $::env(POWER_REPORTS)
set activity $::env(POWER_ACTIVITY)
set sram_mw $::env(POWER_SRAM_MW)
file mkdir $reports
set prefix $reports/$corner

# Every input must exist, so that no group is left out silently
set spefs [list $design $::env(POWER_SPEF)]
set lanes {}
if {$design eq "mpdtc"} {
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  lappend spefs mpdtc_lane $::env(POWER_LANE_SPEF)
}
set inputs [list $::env(POWER_LIB) $::env(SRAM_LIB) {*}$::env(POWER_NETLISTS) $::env(POWER_SDC) $activity]
foreach {name spef} $spefs {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file] || ![file size $file]} {
    puts "FAIL missing or empty: $file"
    exit 1
  }
}
if {![string is double -strict $sram_mw]} {
  puts "FAIL no SRAM power allowance given (POWER_SRAM_MW '$sram_mw')"
  exit 1
}

# Parasitics of the right design
# A SPEF of another level would still annotate the nets whose names happen to match.
foreach {name spef} $spefs {
  set handle [open $spef]
  set header [read $handle 4096]
  close $handle
  if {![regexp {\*DESIGN\s+"?([^"\s]+)"?} $header -> spef_design]} {
    puts "FAIL no *DESIGN line in the header of $spef"
    exit 1
  }
  if {$spef_design ne $name} {
    puts "FAIL $spef is the SPEF of $spef_design, not of $name"
    exit 1
  }
}

# Views and netlists
read_liberty $::env(POWER_LIB)
read_liberty $::env(SRAM_LIB)
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $design
foreach lane $lanes {
  if {[get_cells -quiet $lane/*] eq ""} {
    puts "FAIL $lane did not link to the lane netlist"
    exit 1
  }
}

# Parasitics, the top's and each lane's under its instance
read_spef $::env(POWER_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}

# Constraints of the functional mode, with the clock trees propagated
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Annotation: every net with a load must carry parasitics
source scripts/annotation.tcl
lassign [unannotated_drivers] annotation unannotated
if {[llength $unannotated]} {
  puts "FAIL [llength $unannotated] drivers without parasitics ([lindex $unannotated 0] ...)"
  exit 1
}

# Activity of the workload run
# A SAIF file counts the whole run, so its window is the run's duration. Sign-off keeps its own
# activity as a Tcl file that sets each pin's activity, read here as it stands.
set kind [string trimleft [file extension $activity] .]
set window_ns ""
if {$kind eq "saif"} {
  set handle [open $activity]
  set header [read $handle 4096]
  close $handle
  if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $header -> duration] || ![regexp {\(TIMESCALE\s+1\s*(ps|ns)\)} $header -> unit]} {
    puts "FAIL no DURATION or TIMESCALE in the header of $activity"
    exit 1
  }
  set window_ns [expr {$unit eq "ps" ? $duration / 1000.0 : double($duration)}]
  sta::redirect_string_begin
  read_saif -scope $::env(POWER_SCOPE) $activity
  set read_log [sta::redirect_string_end]
  puts [string trim $read_log]
  if {![regexp {Annotated (\d+) pin activities} $read_log -> annotated_pins] || !$annotated_pins} {
    puts "FAIL no pin activity read from $activity under scope $::env(POWER_SCOPE)"
    exit 1
  }
} elseif {$kind eq "tcl"} {
  namespace eval ::so {}
  source $activity

  # OpenSTA's annotation report lists the activity set pin by pin under "input".
  set kind input
} else {
  puts "FAIL $activity is neither SAIF nor sign-off's activity script"
  exit 1
}

# At least 95% of the pins must take their activity from the run, as sign-off asks of its own.
sta::redirect_string_begin
report_activity_annotation
set coverage_log [sta::redirect_string_end]
set counts [dict create]
foreach line [split $coverage_log "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts $kind]} {
  puts "FAIL no $kind count in the activity annotation report"
  puts $coverage_log
  exit 1
}
set pin_count [tcl::mathop::+ {*}[dict values $counts]]
set annotated_share [expr {100.0 * [dict get $counts $kind] / $pin_count}]
puts [format "activity of %d of %d pins from the run (%.1f%%): %s" [dict get $counts $kind] $pin_count $annotated_share $counts]
if {$annotated_share < 95.0} {
  puts [format "FAIL only %.1f%% of the pins take their activity from %s" $annotated_share $activity]
  exit 1
}

# Power of each instance by part and group
# The groups follow OpenSTA's: clock network (every output on a clock), registers, combinational and
# SRAMs, each with its internal and switching power, and leakage of all apart.
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set groups {clock registers combinational sram}
set parts [expr {$design eq "mpdtc" ? [list top {*}$lanes] : [list lane]}]
set power [dict create]
set srams [dict create]
foreach part $parts {
  foreach group [list {*}$groups leakage] {
    dict set power $part $group 0.0
  }
  dict set srams $part 0
}
set without_view {}
set detail_count [dict create]
set detail_power [dict create]
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    # Tap cells have no Liberty view and draw no power; any other cell without one would be left out.
    if {![get_property $instance is_hierarchical] && ![string match sky130_fd_sc_hd__tapvpwrvgnd_* [get_property $instance ref_name]]} {
      lappend without_view [get_full_name $instance]
    }
    continue
  }
  set name [get_full_name $instance]
  set part [expr {$design eq "mpdtc" ? "top" : "lane"}]
  regexp {^(u_lane[0-3])/} $name -> part
  if {[get_property $cell is_memory]} {
    set group sram
    dict incr srams $part
  } else {
    set group clock
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        set group [expr {[dict exists $registers $name] ? "registers" : "combinational"}]
        break
      }
    }
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage
  dict set power $part $group [expr {[dict get $power $part $group] + $internal + $switching}]
  dict set power $part leakage [expr {[dict get $power $part leakage] + $leakage}]

  # Register groups by name, with bit indices and the lanes' instances folded, and clock cells by master
  if {$group eq "registers"} {
    set key [string map {\\ ""} $name]
    regsub {^u_lane[0-3]/} $key {lane/} key
    regsub {\$_.*$} $key "" key
    regsub {_reg.*$} $key "" key
    regsub -all {\[[0-9]+\]} $key "" key
    set key "registers [join [lrange [split $key .] 0 2] .]"
  } elseif {$group eq "clock"} {
    set key "clock [expr {[string match u_lane* $name] ? "lane/" : ""}][get_property $instance ref_name]"
  } else {
    continue
  }
  if {![dict exists $detail_power $key]} {
    dict set detail_power $key 0.0
  }
  dict incr detail_count $key
  dict set detail_power $key [expr {[dict get $detail_power $key] + $internal + $switching}]
}

# The grouping must give OpenSTA's own group totals, and the parts its design total.
set failures {}
if {[llength $without_view]} {
  lappend failures "[llength $without_view] cells without a Liberty view ([lindex $without_view 0] ...)"
}
lassign [sta::design_power $scene] \
  internal_all switching_all leakage_all total_all \
  internal_sequential switching_sequential leakage_sequential - \
  internal_combinational switching_combinational leakage_combinational - \
  internal_clock switching_clock leakage_clock - \
  internal_macro switching_macro leakage_macro - \
  internal_pad switching_pad leakage_pad -
set reference [dict create \
  clock [expr {$internal_clock + $switching_clock}] \
  registers [expr {$internal_sequential + $switching_sequential}] \
  combinational [expr {$internal_combinational + $switching_combinational}] \
  sram [expr {$internal_macro + $switching_macro}] \
  leakage $leakage_all]
if {$internal_pad + $switching_pad + $leakage_pad != 0.0} {
  lappend failures "pad cells in $design, which no group here covers"
}
dict for {group own} $reference {
  set sum 0.0
  foreach part $parts {
    set sum [expr {$sum + [dict get $power $part $group]}]
  }
  if {abs($sum - $own) > 1e-6} {
    lappend failures [format "group %s adds up to %.6f mW by instance against %.6f mW in OpenSTA's report" $group \
      [expr {$sum * 1e3}] [expr {$own * 1e3}]]
  }
}

# The specification's power of each SRAM is added to the SRAM group, as sign-off adds it.
foreach part $parts {
  dict set power $part sram [expr {[dict get $power $part sram] + [dict get $srams $part] * $sram_mw * 1e-3}]
}
set sram_count [tcl::mathop::+ {*}[dict values $srams]]
set groups_total [tcl::mathop::+ {*}[dict values $reference]]
set design_total [expr {$groups_total + $sram_count * $sram_mw * 1e-3}]

# OpenSTA's total line of the flat top differs from the sum of its own groups by a few uW, so the table
# adds up to the groups, and the total line must lie within 0.01% of them.
if {abs($total_all - $groups_total) > 1e-4 * $groups_total} {
  lappend failures [format "OpenSTA's total of %.6f mW lies apart from the sum of its groups, %.6f mW" \
    [expr {$total_all * 1e3}] [expr {$groups_total * 1e3}]]
}

# Table and figures
set columns [list {*}$groups leakage]
set widths {10 10 14 8 9}
set title "Power by group of $design, corner $corner, activity $activity"
if {$window_ns ne ""} {
  append title [format " over %.1f us" [expr {$window_ns / 1000.0}]]
}
set lines [list "$title (mW; each SRAM counts $sram_mw mW above its view)" \
  [format "%-10s %10s %10s %14s %8s %9s %9s" part "clock net" registers combinational SRAMs leakage total]]
set sums [dict create {*}[concat {*}[lmap column $columns { list $column 0.0 }]]]
set grand 0.0
foreach part $parts {
  set line [format "%-10s" $part]
  set part_total 0.0
  foreach column $columns width $widths {
    set value [dict get $power $part $column]
    set part_total [expr {$part_total + $value}]
    dict set sums $column [expr {[dict get $sums $column] + $value}]
    append line [format " %*.3f" $width [expr {$value * 1e3}]]
    puts [format "FIGURE power_%s_%s_%s_mw %.3f" $part $column $corner [expr {$value * 1e3}]]
  }
  append line [format " %9.3f" [expr {$part_total * 1e3}]]
  puts [format "FIGURE power_%s_total_%s_mw %.3f" $part $corner [expr {$part_total * 1e3}]]
  lappend lines $line
  set grand [expr {$grand + $part_total}]
}
if {[llength $lanes]} {
  set line [format "%-10s" lanes]
  set lanes_total 0.0
  foreach column $columns width $widths {
    set value [tcl::mathop::+ {*}[lmap lane $lanes { dict get $power $lane $column }]]
    set lanes_total [expr {$lanes_total + $value}]
    append line [format " %*.3f" $width [expr {$value * 1e3}]]
    puts [format "FIGURE power_lanes_%s_%s_mw %.3f" $column $corner [expr {$value * 1e3}]]
  }
  lappend lines [append line [format " %9.3f" [expr {$lanes_total * 1e3}]]]
  set line [format "%-10s" all]
  foreach column $columns width $widths {
    append line [format " %*.3f" $width [expr {[dict get $sums $column] * 1e3}]]
  }
  lappend lines [append line [format " %9.3f" [expr {$grand * 1e3}]]]
}
set channel [open $prefix.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts [format "FIGURE power_%s_%s_mw %.3f" $design $corner [expr {$design_total * 1e3}]]
if {abs($grand - $design_total) > 1e-6} {
  lappend failures [format "the parts add up to %.6f mW against a design total of %.6f mW" [expr {$grand * 1e3}] \
    [expr {$design_total * 1e3}]]
}
report_power -digits 6 > $prefix.opensta.rpt

# Where the clock and register power goes, largest first
set rows {}
dict for {key value} $detail_power {
  lappend rows [list $key [dict get $detail_count $key] $value]
}
set channel [open $prefix.detail.rpt w]
puts $channel "Clock cells by master and register groups by name, $design, corner $corner (mW, internal and switching)"
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row key count value
  puts $channel [format "%9.3f %6d  %s" [expr {$value * 1e3}] $count $key]
}
close $channel

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "POWER GROUPS FAILED ($design, $corner)"
  exit 1
}
puts "POWER GROUPS PASSED ($design, $corner)"
