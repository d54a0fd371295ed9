# Share of the frozen lane's instances that the ECO leaves in place; exits non-zero on a failure
# An instance is kept when the ECO database holds an instance of the same name, placed, at the same origin
# and in the same orientation. A new master at the same place still counts as kept and is reported apart.

# Fill and decap cells of the lane flow
source flow/lane/routing.tcl

set required_percent 95.0

proc fail {message} {
  puts "FAIL instances_kept: $message"
  exit 1
}

proc read_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
  set path $::env($variable)
  if {![file isfile $path]} { fail "no database at $path ($variable)" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { fail "$path can't be read ($variable): $message" }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$path holds no design ($variable)" }
  set block [$chip getBlock]
  set count [llength [$block getInsts]]
  if {!$count} { fail "$path holds no instances ($variable)" }
  puts "$variable: $path, design [$block getName], $count instances"
  return $block
}

set frozen [read_block FROZEN_ODB]
set eco [read_block ECO_ODB]

# Frozen instances, all and without fill
set total 0
set kept 0
set fill_total 0
set fill_kept 0
set missing 0
set moved {}
set new_master 0
foreach inst [$frozen getInsts] {
  set fill [expr {[[$inst getMaster] getName] in $fill_cells}]
  incr total
  incr fill_total $fill
  set twin [$eco findInst [$inst getName]]
  if {$twin eq "NULL"} {
    incr missing
    continue
  }
  if {[[$twin getMaster] getName] ne [[$inst getMaster] getName]} { incr new_master }
  if {[$twin isPlaced] && [$twin getLocation] eq [$inst getLocation] && [$twin getOrient] eq [$inst getOrient]} {
    incr kept
    incr fill_kept $fill
  } else {
    lappend moved [list [$inst getName] [$inst getLocation] [$inst getOrient] [$twin getLocation] [$twin getOrient]]
  }
}

set added 0
foreach inst [$eco getInsts] {
  if {[$frozen findInst [$inst getName]] eq "NULL"} { incr added }
}

# Report
set dbu [$frozen getDbUnitsPerMicron]
puts "Frozen instances: $total, of them $fill_total fill ([join $fill_cells {, }])"
puts "At the same place and orientation: $kept (fill $fill_kept)"
puts "Moved, turned or unplaced: [llength $moved]"
puts "Missing from the ECO database: $missing"
puts "Same name with another master: $new_master"
puts "New in the ECO database: $added"
foreach entry [lrange $moved 0 4] {
  lassign $entry name from from_orient to to_orient
  puts [format "  moved %s from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
    [expr {double([lindex $from 0]) / $dbu}] [expr {double([lindex $from 1]) / $dbu}] $from_orient \
    [expr {double([lindex $to 0]) / $dbu}] [expr {double([lindex $to 1]) / $dbu}] $to_orient]
}

set percent [expr {100.0 * $kept / $total}]
set others [expr {$total - $fill_total}]
puts [format "FIGURE instances_kept_percent %.2f (%d of %d frozen instances, fill and taps counted)" $percent $kept $total]
if {$others} {
  puts [format "FIGURE instances_kept_without_fill_percent %.2f (%d of %d)" \
    [expr {100.0 * ($kept - $fill_kept) / $others}] [expr {$kept - $fill_kept}] $others]
}
if {$percent < $required_percent} {
  fail [format "%.2f%% of the frozen instances in place, at least %.0f%% required" $percent $required_percent]
}
puts [format "PASS instances_kept: %.2f%% of the frozen instances in place, at least %.0f%% required" $percent $required_percent]
