source [file join [file dirname [info script]] setup.tcl]
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  load_design 4_cts
  adjust_layers route

  # a derivative's last cells before routing
  if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
  }

  global_route -guide_file $results_dir/route.guide \
    -congestion_report_file $results_dir/reports/5_1_congestion.rpt
  repair_antennas -ratio_margin 30
  global_route -guide_file $results_dir/route.guide

  # nets that the routes take round an SRAM can be far longer than placement foresaw, and the
  # sign-off's slow corner has 12 % more wire capacitance than these estimates
  estimate_parasitics -global_routing
  set held {}
  if {[info exists ::env(ROUTE_HOLD_CELLS)] && $::env(ROUTE_HOLD_CELLS)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set held [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1

  # With ROUTE_HOLD_CELLS, the cells that the repair kept as they were stay where they are while
  # the new and resized ones are legalized, so that the repair does not pull a cone apart.
  set locked {}
  dict for {name master} $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  save_design 5_1_global_route

  estimate_parasitics -global_routing
  set report $results_dir/reports/5_1_global_route.rpt
  report_worst_slack -max -digits 3 > $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report
} else {
  load_design 5_1_global_route

  # guides anew, since timing repair after the first global route replaced some nets
  adjust_layers route
  global_route -guide_file $results_dir/route.guide

  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_2_route_drc.rpt -verbose 1

  # diodes for what the routed wires still break, then the router mends around them
  repair_antennas -ratio_margin 10
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $results_dir/reports/5_2_antennas.rpt
  save_design 5_2_route
}
