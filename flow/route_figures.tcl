# Stage figures

# Print worst slack at each corner, negative slack totals and area, for the
# run log
proc fde_report_figures {stage} {
  puts "figures $stage: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
  puts "figures $stage: setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ns, hold TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ns"
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      puts "figures $stage $corner $check:"
      catch {report_checks -path_delay $delay -corner $corner -format slack_only}
    }
  }
  report_design_area
}
