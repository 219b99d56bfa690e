# Stage report at slow and fast, shared by the stages after the clock tree
proc stage_report {stage} {
  global build_dir flow_corners
  set block [ord::get_db_block]
  set report [open $build_dir/$stage.rpt w]
  foreach corner $flow_corners {
    puts $report [format "setup worst slack (ps, %s): %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $report [format "hold worst slack (ps, %s): %.1f" $corner [sta::worst_slack -corner $corner -min]]
  }
  puts $report [format "setup total negative slack (ps): %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold total negative slack (ps): %.1f" [sta::total_negative_slack -min]]
  puts $report "instances: [llength [$block getInsts]]"
  close $report

  report_clock_skew
  report_clock_latency -clocks clk_core
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner $flow_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end > $build_dir/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end > $build_dir/${stage}_hold_$corner.txt
  }
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build_dir/${stage}_paths.txt
}
