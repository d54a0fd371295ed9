# Damaged copy of a database for the failure test of the ECO placement check: every tenth instance moved one site east
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set moved 0
set index 0
foreach inst [$block getInsts] {
  if {[incr index] % 10} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}
puts "Moved $moved of [llength [$block getInsts]] instances by [expr {double($site_width) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(DAMAGE_OUT)
