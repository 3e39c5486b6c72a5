# open nets by laypnr's wiring check, routed again
# The check reads the wiring by metal alone. Each net that it finds open loses its wires and is
# routed again, and a fault that remains stops the stage.
proc route_open_nets {report} {
  global block results_dir
  check_wiring -verbose > $report
  set open {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Open (\S+) } $line -> name]} {
      dict set open $name [$block findNet $name]
    }
  }
  close $channel
  if {[dict size $open]} {
    global_route -start_incremental
    dict for {name net} $open {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
      -output_drc $results_dir/reports/5_3_eco_drc.rpt -verbose 1
  }
  puts "wiring: [dict size $open] open nets routed again, [join [dict keys $open] {, }]"
  if {[check_wiring] > 0} {
    error "wiring: faults remain after routing the open nets again"
  }
}
