# Top-level scan: scan twins for the top's own flops and two chains stitched by location

# Scan twins
# As the library's replace_scan_flops, but the reset synchronizer stays plain: test_mode bypasses it,
# and a chain through its first stage would break the synchronizer's structure.
proc replace_top_scan_flops {} {
  set block [ord::get_db_block]
  set replaced 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [string match u_reset_sync.* [$inst getName]]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    incr replaced
  }
  puts "Replaced $replaced flip-flops by scan flip-flops"
}

# Chain order
# The scan pins are at the west end, so both chains start and end at the middle column's west side.
# A chain runs east over the upper half of its region and back west over the lower half, in 20 um
# columns taken alternately up and down.
proc top_chain_order {flops} {
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set column_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach half {outward return} {
    set columns {}
    foreach flop $flops {
      lassign $flop inst x y
      if {($half eq "outward") != ($y >= $split)} continue
      dict lappend columns [expr {$x / $column_width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$half eq "return"} { set keys [lreverse $keys] }
    set upward 1
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} { set column [lreverse $column] }
      lappend order {*}[lmap flop $column { lindex $flop 0 }]
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# Chains
# The flops are split at the median row into a north and a south chain, in the order of the chains' ports.
proc stitch_top_chains {chains chain_file} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {![llength $flops]} { error "no scan flops to stitch" }
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set north [lmap flop $flops { if {[lindex $flop 2] >= $split} { set flop } else continue }]
  set south [lmap flop $flops { if {[lindex $flop 2] < $split} { set flop } else continue }]

  set enable [port_net scan_en]
  set order [open $chain_file w]
  puts $order "# chain position instance"
  foreach chain $chains region [list $north $south] {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst [top_chain_order $region] {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set previous [output_net $inst Q]
      puts $order "$chain $position [$inst getName]"
      incr position
    }
    connect_scan_output "scan_out\[$chain\]" $previous
    puts "Chain $chain: $position scan flops"
  }
  close $order
}
