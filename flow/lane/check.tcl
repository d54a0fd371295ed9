# Lane checks after global placement; the run exits non-zero on any failure
source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lane/setup.tcl

set stage_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$lane_dir/3_1_gplace.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $flow_sdc}]

read_db $stage_odb
read_corners
set_parasitic_estimates
set failures {}
if {[catch {read_constraints $sdc} message]} {
  check_fail failures constraints $message
} else {
  puts "PASS constraints: every object query in $sdc matches"
  check_constrained failures
}
check_macros failures
check_supplies failures [expr {![string match *3_place* $stage_odb]}]

if {[llength $failures]} {
  puts "CHECKS FAILED: [lsort -unique $failures]"
  exit 1
}
puts "CHECKS PASSED"
