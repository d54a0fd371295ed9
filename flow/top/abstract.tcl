# Top-level abstract (LEF) or the timing view of one corner, from the routed database
# Each corner is written in a session of its own, as for the lane: with several loaded, the fast view gets
# the slow clock-to-output.
source flow/top/setup.tcl

set view $::env(VIEW)
set source $::env(TOP_VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $source

# The top routes on every metal layer, so each one is closed over the whole outline except at the pins.
# The tool's closed layers cover the pins as well (-bloat_occupied_layers), and a chip router could reach
# none of them, so its obstructions are replaced. Each pin shape stays open with the layer's spacing
# around it. A pin short of the outline, a met5 supply strap that ends 15 um inside it, is opened along
# its length to both edges, where the chip feeds it.
proc lef_rect {rect dbu} {
  lassign $rect x0 y0 x1 y1
  format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The outline less the windows, as rectangles in horizontal bands, each joined to the one below where
# both span the same x
proc outline_less {outline windows} {
  lassign $outline x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach window $windows { lappend ys [lindex $window 1] [lindex $window 3] }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open [dict create]
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $ya && $wy1 >= $yb} { lappend spans [list $wx0 $wx1] }
    }
    set band {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} { lappend band [list $x $sx0] }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} { lappend band [list $x $x1] }
    set next [dict create]
    foreach span $band {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $ya}]
    }
    dict for {span bottom} $open {
      if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $ya] }
    }
    set open $next
  }
  dict for {span bottom} $open { lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $y1] }
  return $rects
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $outline die_x0 die_y0 die_x1 die_y1

  # Pin windows and the channels to the outline
  set windows [dict create]
  set channels {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        set x0 [expr {max([$box xMin] - $spacing, $die_x0)}]
        set y0 [expr {max([$box yMin] - $spacing, $die_y0)}]
        set x1 [expr {min([$box xMax] + $spacing, $die_x1)}]
        set y1 [expr {min([$box yMax] + $spacing, $die_y1)}]
        dict lappend windows $layer [list $x0 $y0 $x1 $y1]
        if {[$box xMin] > $die_x0 && [$box yMin] > $die_y0 && [$box xMax] < $die_x1 && [$box yMax] < $die_y1} {
          if {[$box getDX] >= [$box getDY]} {
            set ends [list [list $die_x0 $y0 $x0 $y1] [list $x1 $y0 $die_x1 $y1]]
          } else {
            set ends [list [list $x0 $die_y0 $x1 $y0] [list $x0 $y1 $x1 $die_y1]]
          }
          foreach end $ends {
            dict lappend windows $layer $end
            lappend channels [list $layer [[$bterm getNet] getName] $end]
          }
        }
      }
    }
  }

  # Shapes of other nets and instances in a channel stay closed
  set closed [dict create]
  set channel_layers [dict create]
  foreach channel $channels { dict set channel_layers [lindex $channel 0] 1 }
  if {[llength $channels]} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set shapes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          foreach layer $layers {
            if {[dict exists $channel_layers $layer]} { lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] }
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
              set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
              set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
              set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
              if {[dict exists $channel_layers $layer]} { lappend shapes [list $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] }
            }
          }
        }
      }
      foreach channel $channels {
        lassign $channel layer owner end
        if {[$net getName] eq $owner} continue
        foreach shape $shapes {
          if {[lindex $shape 0] eq $layer && [overlaps [lindex $shape 1] $end]} {
            puts "Channel of $owner on $layer at [lef_rect $end $dbu] crossed by [$net getName]"
            dict lappend closed $layer [lindex $shape 1]
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach channel $channels {
        lassign $channel layer owner end
        if {[overlaps $bounds $end]} {
          puts "Channel of $owner on $layer at [lef_rect $end $dbu] crossed by [$inst getName]"
          dict lappend closed $layer $bounds
        }
      }
    }
  }

  # Obstructions
  set obstructions [list "  OBS"]
  foreach layer {nwell pwell li1 met1 met2 met3 met4 met5} {
    lappend obstructions "    LAYER $layer ;"
    set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
    foreach rect [outline_less $outline $layer_windows] { lappend obstructions [lef_rect $rect $dbu] }
    if {[dict exists $closed $layer]} {
      foreach rect [dict get $closed $layer] { lappend obstructions [lef_rect $rect $dbu] }
    }
  }
  lappend obstructions "  END"
  puts "Obstructions: [expr {[llength $obstructions] - 10}] rectangles, [llength $channels] channels to the outline"

  set file [open $view_dir/$design.lef.tmp]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} { set in_obstructions 1 }
    if {$in_obstructions} {
      if {[regexp {^  END} $line]} { set in_obstructions 0 }
      continue
    }
    if {[regexp "^END [$block getName]\$" $line]} {
      lappend output {*}$obstructions
      set obstructions {}
    }
    lappend output $line
  }
  if {[llength $obstructions]} { error "no END [$block getName] in the abstract" }
  set file [open $view_dir/$design.lef.tmp w]
  puts -nonewline $file [join $output "\n"]
  close $file
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

# Kit and lane timing views of this corner, and the extracted parasitics beside the database
read_corners [list $view]
set lane_lib $::env(LANE_LIB_[string toupper $view])
if {![file exists $lane_lib]} { error "no lane timing view at $lane_lib" }
read_liberty -corner $view $lane_lib
set_parasitic_estimates

set spef [file rootname $source]_$view.spef
if {![file exists $spef]} { error "no parasitics at $spef" }
read_spef $spef
report_parasitic_annotation

set ::clock_tree_built 1
read_constraints flow/top/views.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.tmp
file rename -force $view_dir/${design}_$view.lib.tmp $view_dir/${design}_$view.lib
