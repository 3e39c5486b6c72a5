proc insert_clean_decap {report_file} {
  set report [open $report_file w]
  puts $report "decap: none placed"
  close $report
}
