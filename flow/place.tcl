source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set step $::env(PLACE_STEP)
set density 0.62
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
  set density $::env(PLACE_DENSITY)
}

proc report_placement {name} {
  set report $::results_dir/reports/$name.rpt
  set block [ord::get_db_block]

  # utilization of the core outside the SRAMs
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set file [open $report w]
  puts $file [format "cells %d, cell area %.0f um2, core %.0f um2, SRAMs %.0f um2, utilization %.1f %%" \
    $cells $cell_area $core_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  close $file

  estimate_parasitics -placement
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# cell area over free row area in tiles of 100 um, north at the top
proc report_density {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {100 * $dbu}]
  set die [$block getDieArea]
  set columns [expr {([$die xMax] + $tile - 1) / $tile}]
  set lines [expr {([$die yMax] + $tile - 1) / $tile}]
  set free {}
  set used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $tile + 1) * $tile}]} {
      set end [expr {min([$box xMax], ($x / $tile + 1) * $tile)}]
      set key [expr {$x / $tile}],[expr {[$box yMin] / $tile}]
      dict incr free $key [expr {($end - $x) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    dict incr used [expr {$x / $tile}],[expr {$y / $tile}] [expr {[$box dx] * [$box dy]}]
  }
  set file [open $::results_dir/reports/${name}_density.txt w]
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$line
      if {![dict exists $free $key] || [dict get $free $key] == 0} {
        append text "   ."
      } else {
        set share [expr {[dict exists $used $key] ? 100.0 * [dict get $used $key] / [dict get $free $key] : 0}]
        append text [format " %3.0f" $share]
      }
    }
    puts $file $text
  }
  close $file
}

# path groups for the reports
proc group_paths {} {
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  group_path -name sram_read -from $srams
  group_path -name sram_write -to $srams
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  foreach unit {u_tile_in u_in_xform u_mac_array u_drain u_rescale u_out_xform u_load u_ctrl u_regs} {
    group_path -name $unit -to [get_cells $unit.*]
  }
}

if {$step eq "global"} {
  load_design 2_pdn
  adjust_layers place

  # a first pass gives the flops places, by which the chains are stitched
  global_placement -density $density

  # cells that a derivative adds at this point are stitched, buffered and placed with the rest
  if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
    source $::env(PLACE_HOOK)
  }
  stitch_scan_chains

  # a buffer at every switching port, also against long input wires that break antenna rules
  # test_mode is under case analysis, which buffer_ports leaves out
  buffer_ports -inputs -outputs
  insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer \
    -net_name test_mode_buffered
  global_connect
  save_design 3_1_scan
  report_density 3_1_scan

  global_placement -incremental -timing_driven -routability_driven -density $density
  save_design 3_2_global

  check_setup -verbose -unconstrained_endpoints > $results_dir/reports/3_2_check_setup.rpt
  group_paths
  report_placement 3_2_global
  report_density 3_2_global
} else {
  load_design 3_2_global
  adjust_layers place

  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  global_connect
  detailed_placement
  check_placement -verbose
  save_design 3_3_place

  group_paths
  report_placement 3_3_place
  report_density 3_3_place

  # congestion seen with the router's capacities, before the tree
  adjust_layers route
  global_route -allow_congestion -congestion_report_file $results_dir/reports/3_3_congestion.rpt
}
