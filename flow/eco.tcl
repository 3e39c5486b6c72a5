source [file join [file dirname [info script]] setup.tcl]
load_design 5_2_route
adjust_layers route
set block [ord::get_db_block]

# timing on the extracted wires of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef

# cells already placed stay where they are, so that only repair cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the sign-off's slow corner has 12 % more wire capacitance than this nominal extraction
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 0.05
repair_timing -setup
detailed_placement

# nets of the new cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $results_dir/reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $results_dir/reports/5_3_eco_antennas.rpt
save_design 5_3_eco
