# Stage databases and reports

proc open_stage {odb} {
  read_db $odb
  read_corners
  set_dont_use_cells
  set_parasitic_estimates
}

# A stage is written under a temporary name first, so that a failed run leaves no database behind.
proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc report_stage {dir name} {
  file mkdir $dir
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input} -digits 3 > $dir/${name}_setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input} -digits 3 > $dir/${name}_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${name}_electrical.rpt

  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  set summary [open $dir/${name}_summary.txt w]
  puts $summary [format "setup slow  wns %8.3f ns  tns %10.3f ns" $setup_wns $setup_tns]
  puts $summary [format "hold  fast  wns %8.3f ns  tns %10.3f ns" $hold_wns $hold_tns]
  close $summary
  puts [read [set handle [open $dir/${name}_summary.txt]]][close $handle]
}
