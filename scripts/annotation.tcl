# Drivers with loads and no parasitics, after the SPEF files are read: {report unannotated}
# Outputs left open (the SRAMs' port 1, unused tie outputs) drive no load and are not counted. An
# annotation report that does not parse fails the session.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL no parasitic annotation report"
    exit 1
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [set net [$pin net]] eq "NULL"} continue
    set loads 0
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} { incr loads }
    }
    $iterator finish
    if {$loads} { lappend unannotated $name }
  }
  return [list $annotation $unannotated]
}
