source [file join [file dirname [info script]] setup.tcl]
load_design 5_3_eco

# a derivative's own fill and checks on the routed layout, ahead of the filler cells
if {[info exists ::env(FINISH_HOOK)] && $::env(FINISH_HOOK) ne ""} {
  source $::env(FINISH_HOOK)
}

# fill cells alone, because the kit's decap cells break rule M1.b beside routed Metal1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_design 6_final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/6_final.spef
set report $results_dir/reports/6_final.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report

# SRAM inputs against their early clock tap, and the read paths, at both corners
proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set report $results_dir/reports/6_final_sram.rpt
foreach scene {slow fast} {
  note $report "== $scene: hold into the SRAM inputs"
  report_checks -to $sram_inputs -path_delay min -scenes $scene -group_path_count 5 -format end -digits 3 >> $report
  report_checks -to $sram_inputs -path_delay min -scenes $scene -format full_clock_expanded -digits 3 >> $report
  note $report "== $scene: read paths from the SRAMs"
  report_checks -from $srams -path_delay max -scenes $scene -group_path_count 5 -format end -digits 3 >> $report
}
