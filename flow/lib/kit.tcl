# Kit views, corners and parasitic estimates shared by every level

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
}

# The SRAM has a typical view only, so it is read at every corner.
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(LIB_[string toupper $corner])
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# The kit's unusable cells, once a design is linked
proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc set_parasitic_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# An SDC in which every pattern of every object query must match: a constraint on nothing fails the run.
proc strict_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [::sta::$query -quiet {*}$options $pattern]]} { error "$query $pattern matches nothing" }
    }
  }
  return [::sta::$query {*}$args]
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ""
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    interp alias {} ::$query {}
    namespace eval :: [list namespace import ::sta::$query]
  }
  if {$failed} { error $message }
}

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}
