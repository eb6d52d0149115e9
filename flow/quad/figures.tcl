# The flow sources this file inside a procedure, and the figures are read as globals.
uplevel #0 {source constraints/targets.sdc}

# Slack in functional mode, where sign-off holds scan_en and test_mode low, and
# slew counts against the base and ECO limits (DR-12).
proc quad_figures {stage} {
  global data_transition eco_data_transition
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  set lines {}
  foreach {corner side label} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend lines [format "%-6s func %-5s %-4s worst %8.1f ps  total %10.1f ps" $stage $label $corner $worst $total]
  }
  unset_case_analysis $test_ports

  foreach limit [list $data_transition $eco_data_transition] {
    set_max_transition $limit [current_design]
    lappend lines [format "%-6s slew over %d ps: %d pins" $stage $limit [sta::max_slew_violation_count]]
    if {$limit == $eco_data_transition} {
      sta::redirect_file_begin $::env(REPORTS_DIR)/${stage}_slew90.rpt
      report_check_types -max_slew -violators
      sta::redirect_file_end
    }
  }
  set_max_transition $data_transition [current_design]

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  lappend lines [format "%-6s cells %d" $stage $cells]

  set report [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
