# Lane abstract (LEF) or the timing view of one corner
# Each corner is written in a session of its own: with several loaded, the fast view gets the slow clock-to-output.
source flow/lib/kit.tcl
source flow/lane/setup.tcl

set view $::env(VIEW)
set source $::env(LANE_VIEW_SOURCE)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $lane_dir}]
file mkdir $view_dir
read_db $source

# Antenna areas of the cell and SRAM pins, from their LEFs
proc cell_antenna_areas {lef_files} {
  set areas [dict create]
  foreach lef_file $lef_files {
    set file [open $lef_file]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO (\S+)} $line -> macro]} continue
      if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        dict set areas $macro/$pin $kind $area
      }
    }
    close $file
  }
  return $areas
}

# The abstract carries no antenna areas, so each signal pin gets the gate and diffusion area of the cell
# and SRAM pins on its net: for an input the gates it drives and the diode beside it, for an output the
# driver's diffusion.
if {$view eq "lef"} {
  write_abstract_lef $view_dir/$design.lef.tmp
  set cell_areas [cell_antenna_areas [list $::env(SC_LEF) $::env(SRAM_LEF)]]
  set pin_areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $cell_areas $key GATE]} { set gate [expr {$gate + [dict get $cell_areas $key GATE]}] }
      if {[dict exists $cell_areas $key DIFF]} { set diffusion [expr {$diffusion + [dict get $cell_areas $key DIFF]}] }
    }
    dict set pin_areas [$bterm getName] [list $gate $diffusion]
  }
  set file [open $view_dir/$design.lef.tmp]
  set lines [split [read $file] "\n"]
  close $file

  # Obstructions
  # The abstract's own obstructions follow the shapes that the database holds, so they change from the
  # clock-tree database to the routed one, and the top would be drawn against a different abstract from the
  # one it is checked with. The lane's layers are closed over the whole outline instead, the pin layer
  # short of the pin strip, whose closed parts between the pins' windows the floorplan drew. The bank's
  # met5 straps are written exactly: one obstruction over the whole bank would close the tracks between
  # them to the top's buses. None of this changes after the floorplan.
  # met4 is left out: the global router takes a macro's met4 obstruction as closing met5 above it, and
  # gave the top 41,476 met5 resources with it and 155,492 without, where the buses of lanes 0 and 3 must
  # cross lanes 1 and 2 (the shape-by-shape obstructions of the first pass gave 65,094). The top closes
  # met1 to met4 over every lane with obstructions of its own (flow/top/routing.tcl), and sign-off's drc
  # checks the merged layout.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  proc lef_rect {x0 y0 x1 y1 dbu} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
  }
  set strip_x0 [expr {[$die xMax] - round($pin_strip_depth * $dbu)}]
  set obstructions [list "  OBS"]
  foreach layer {nwell pwell li1 met1 met2 met3} {
    lappend obstructions "    LAYER $layer ;"
    if {$layer eq $pin_layer} {
      lappend obstructions [lef_rect [$die xMin] [$die yMin] $strip_x0 [$die yMax] $dbu]
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $pin_layer && [$box xMin] >= $strip_x0} {
          lappend obstructions [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu]
        }
      }
    } else {
      lappend obstructions [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu]
    }
  }
  lappend obstructions "    LAYER met5 ;"
  set straps 0
  foreach net {VPWR VGND} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        lappend obstructions [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu]
        incr straps
      }
    }
  }
  if {!$straps} { error "no met5 supply straps over the bank" }
  lappend obstructions "  END"

  set output {}
  set pin ""
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} { set in_obstructions 1 }
    if {$in_obstructions} {
      if {[regexp {^  END} $line]} { set in_obstructions 0 }
      continue
    }
    if {[regexp "^END $design" $line]} { lappend output {*}$obstructions }
    lappend output $line
    regexp {^\s+PIN (\S+)} $line -> pin
    if {[regexp {^\s+USE } $line] && [dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] gate diffusion
      if {$gate > 0} { lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate] }
      if {$diffusion > 0} { lappend output [format "    ANTENNADIFFAREA %.4f ;" $diffusion] }
      dict unset pin_areas $pin
    }
  }
  if {[dict size $pin_areas]} { error "signal pins missing from the abstract: [dict keys $pin_areas]" }
  set file [open $view_dir/$design.lef.tmp w]
  puts -nonewline $file [join $output "\n"]
  close $file
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

read_corners [list $view]
set_parasitic_estimates

# A routed database brings its extracted parasitics; a database with its tree built is timed on placement
# estimates with propagated clocks, so that the view carries the tree's insertion delay; a placed one has
# ideal clocks.
set spef [file rootname $source]_$view.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints flow/lane/views.sdc
} elseif {[llength [get_cells -quiet -hierarchical clkbuf_*]]} {
  set ::clock_tree_built 1
  read_constraints flow/lane/views.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_constraints flow/lane/views.sdc
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.tmp
file rename -force $view_dir/${design}_$view.lib.tmp $view_dir/${design}_$view.lib
