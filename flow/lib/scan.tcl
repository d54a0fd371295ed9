# Scan replacement and stitching by odb

# The scan twin of a flip-flop master (dfrtp_1 -> sdfrtp_1, edfxtp_1 -> sedfxtp_1), or "" for any other cell
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} { return "" }
  set twin ${prefix}s$flop
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

# Each flip-flop is replaced by its scan twin under the same name and connections. SCD and SCE stay open until stitching.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set replaced 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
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
  return $replaced
}

proc scan_flop_is_rising {inst} {
  return [expr {![regexp {^sky130_fd_sc_hd__se?df[a-z]*n_} [[$inst getMaster] getName]]}]
}

# Each scan flop keyed for the serpentine: {falling band along name inst}, where band is its horizontal band
# counted from y = 0 and along is x in even bands and -x in odd ones, so that the order runs west to east
# in even bands and east to west in odd ones.
proc scan_flop_keys {band_height} {
  set block [ord::get_db_block]
  set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {![scan_flop_is_rising $inst]}] $row $along [$inst getName] $inst]
  }
  return $keyed
}

# Scan flops in a serpentine over horizontal bands from south to north, cut into chains of equal length.
# Falling-edge flops go to the end of the order so that no chain captures on a falling edge before a rising one.
# lsort is stable, so the sort applied last gives the first key: edge, then band, then position along the band.
proc order_scan_flops {band_height} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [scan_flop_keys $band_height]]]] {
    lappend ordered [lindex $entry end]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc signal_pin_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}

# The RTL ties each scan output low: the port leaves the tie, which goes once it drives nothing else.
proc connect_scan_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {![signal_pin_count $driver]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Chains run scan_in[k] -> flops -> scan_out[k], with scan_en on every SCE; the order goes to chain_file.
proc stitch_scan_chains {chains band_height chain_file} {
  stitch_scan_order [order_scan_flops $band_height] $chains $chain_file
}

# Chains in the given order of scan flops, cut into chains of equal length
proc stitch_scan_order {flops chains chain_file} {
  set count [llength $flops]
  if {!$count} { error "no scan flops to stitch" }
  set enable [port_net scan_en]
  set order [open $chain_file w]
  puts $order "# chain position instance"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst [lrange $flops $first $last] {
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
