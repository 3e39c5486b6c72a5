# power recovery on the routed layout
# Cells on paths with slack beyond the margin are sized down on the router's extraction of the
# routed wires, and every net of a changed cell is routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_3_power.spef
read_corner_spef $results_dir/5_3_power.spef
report_power > $results_dir/reports/5_3_power_before.rpt

set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN)
detailed_placement

set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $kept $name]
      && [dict get $kept $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "power recovery: $changed cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect
if {$changed > 0} {
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_3_power_drc.rpt -verbose 1
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_3_power.spef
read_corner_spef $results_dir/5_3_power.spef
report_power > $results_dir/reports/5_3_power_after.rpt
set report $results_dir/reports/5_3_power.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
