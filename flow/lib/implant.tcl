# Implant notches at legalization
# Some abutting cells merge their npc shapes into a notch narrower than the rule (flow/lib/implant_notches.py
# finds them from the kit's cell layouts). The right-hand cell of each such pair is padded by one site on
# its left and the placement is legalized again, until none is left or the passes run out. The padding
# stays for every later legalization of the session. A marker that stays is printed, and sign-off's drc
# judges it.

proc write_cell_placement {block path} {
  set file [open $path w]
  puts $file "dbu [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sky130_fd_sc_hd__* [$master getName]]} continue
    set box [$inst getBBox]
    puts $file "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$inst getOrient] [$master getWidth] [$master getHeight]"
  }
  close $file
}

proc separate_implant_notches {label dir {passes 3} {legalize detailed_placement}} {
  set block [ord::get_db_block]
  set gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    write_cell_placement $block $dir/implant_placement.txt
    exec -ignorestderr $::env(PYTHON_EXE) flow/lib/implant_notches.py $dir/implant_placement.txt $gds \
      $dir/implant_notches.txt
    set file [open $dir/implant_notches.txt]
    set markers [split [string trim [read $file]] "\n"]
    close $file
    file delete $dir/implant_placement.txt
    if {![llength $markers]} {
      puts "$label: no implant notch between abutting cells"
      return 0
    }
    if {$pass > $passes} break
    set padded {}
    foreach marker $markers {
      lassign $marker left right x y
      set inst [$block findInst $right]
      puts "$label: implant notch at ($x, $y) between $left and $right, $right padded by a site on its left"
      if {$left ne $right && $inst ne "NULL" && $right ni $padded} { lappend padded $right }
    }
    # The padding command takes the timer's instances; get_cells finds a database name as it stands.
    if {[llength $padded]} { set_placement_padding -instances [lmap name $padded { get_cells $name }] -left 1 }
    uplevel #0 $legalize
  }
  foreach marker $markers { puts "$label: implant notch left at ([lindex $marker 2], [lindex $marker 3]) between [lindex $marker 0] and [lindex $marker 1]" }
  return [llength $markers]
}
