source [file join [file dirname [info script]] .. flow setup.tcl]

# routed release database
# load_design reads from the results folder and keys the clock setup on the stage number, so the
# input is read through a results folder of its own and must keep its stage name (6_final.odb)
set output_dir $results_dir
set results_dir [file dirname [file normalize $::env(ECO_DB)]]
load_design [file rootname [file tail $::env(ECO_DB)]]
set results_dir $output_dir
adjust_layers route
set block [ord::get_db_block]
set reports $results_dir/reports

# extraction, read back for each corner
source [file join [file dirname [info script]] .. flow extract.tcl]
proc extract_corners {name} {
  set scales [dict create slow [dict get $::extract_scales slow_1p08V_125C] fast [dict get $::extract_scales fast_1p32V_m40C]]
  write_corner_spefs $::results_dir/$name $scales
  read_corner_spefs $::results_dir/$name {slow fast}
}

proc timing_summary {label} {
  set slacks {}
  foreach {check scene} {max slow max fast min slow min fast} {
    lappend slacks [worst_slack -$check -scene $scene]
  }
  puts [format "eco timing %s: setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast" \
    $label {*}$slacks]
  return $slacks
}

extract_corners 6_eco_release
file delete {*}[glob $results_dir/6_eco_release*.spef]
set release_timing [timing_summary release]

# pins of every net, with the master and place of each cell
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# nets whose pins changed lose their wires and are routed again
proc route_changes {before label} {
  set after [net_pins]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    incr changed
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $label: $changed nets rerouted"
  global_route -end_incremental
  if {$changed == 0} {
    return 0
  }
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::reports/6_eco_drc.rpt -verbose 1
  return $changed
}

proc start_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] [$inst getPlacementStatus]
  }
  return $names
}

# start cells locked and dont_touch
# Legalization and repair then move and size only the new cells, and repair adds its buffers in the
# free space between the start cells. Cells that are fixed or dont_touch already stay as they are.
proc movable_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc hold_cells {names on} {
  foreach name $names {
    set inst [$::block findInst $name]
    $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}]
    $inst setDoNotTouch $on
  }
}

# fill cells out, edits in
remove_fillers
set release_cells [start_cells]
set release_pins [net_pins]
global_route -start_incremental
source $::env(ECO_EDITS)

# a later ECO step adds its own cells and connections through hooks
set eco_locations {}
proc eco_hook {name args} {
  if {[llength [info procs eco_hook_$name]] > 0} {
    eco_hook_$name {*}$args
  }
}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
eco_hook edits

set removed 0
dict for {name status} $release_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco edit: $removed cells removed, [llength $added] cells added"
set start [movable_cells]

# each new cell at the centre of what it connects to
# Nets of more than 24 pins (clock, reset, scan enable) say little about where a cell belongs and
# are left out. A cell that only meets other new cells waits until those are placed. A cell that
# drives a register's data pin stands at that register, so that the long wires, which get buffers
# below, lie on its inputs.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {inst} {
  set points {}
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > 24} {
      continue
    }
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      lappend points [centre [$cell getBBox]]
      if {[$iterm isOutputSignal] && [[$cell getMaster] isSequential]} {
        lappend registers [centre [$cell getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend points [centre [$bpin getBBox]]
      }
    }
  }
  if {[llength $registers] > 0} {
    set points $registers
  }
  if {[llength $points] == 0} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set waiting $added
while {[llength $waiting] > 0} {
  set placed {}
  set left {}
  foreach inst $waiting {
    set centre [centroid $inst]
    if {[dict exists $eco_locations [$inst getName]]} {
      set centre [dict get $eco_locations [$inst getName]]
    }
    if {$centre eq {}} {
      lappend left $inst
    } else {
      lappend placed [list $inst {*}$centre]
    }
  }
  if {[llength $placed] == 0 && [llength [info procs eco_hook_unplaced]] > 0} {
    eco_hook unplaced $left
    break
  }
  if {[llength $placed] == 0} {
    error "eco: [llength $left] new cells connect to nothing placed, first [[lindex $left 0] getName]"
  }
  foreach entry $placed {
    lassign $entry inst x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set waiting $left
}

# new flops on a clock leaf with room
# The leaf of the sibling register is often full at the Liberty fanout limit of 8, so a new flop
# takes the nearest leaf with room that hangs from the same branch of the tree.
set fanout_limit 8
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}
}

foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [sinks [$clock getNet]] <= $fanout_limit} {
    continue
  }
  set branch [[[driver [$clock getNet]] findITerm A] getNet]
  set best ""
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set leaf [[$iterm getInst] findITerm X]
    if {$leaf eq "NULL" || [$leaf getNet] eq "NULL" || [sinks [$leaf getNet]] >= $fanout_limit} {
      continue
    }
    set gap [distance [$iterm getInst] $inst]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [$leaf getNet]]
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName] under [$branch getName]"
  }
  $clock disconnect
  $clock connect [lindex $best 1]
  puts "eco clock: [$inst getName] on [[lindex $best 1] getName]"
}

# Hold is repaired to zero slack, not to a margin. With both corners in one session and the kit's
# Liberty, this session reads hold at the fast corner 25 to 30 ps below sign-off, and a margin
# here buffered input and scan paths that the change does not touch.
proc repair {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin 0 -skip_cell_moves
  repair_timing -setup -setup_margin 0.1 -skip_cell_moves
  detailed_placement
}

# long new wires driven by a buffer
# Repair does not split a long wire to few loads, and the new kernel logic of the load unit
# reaches write ports some 400 um away. Every new net, and every routed net with new loads, that
# spans more than 150 um gets a buffer beside its driver for the new loads.
proc buffer_long_nets {before} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$net getName]
    set driver ""
    set loads {}
    set old_loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $::release_cells [$inst getName]]} {
        incr old_loads
      } elseif {[$inst isDoNotTouch]} {
        continue
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set span [expr {[lindex [lsort -integer $xs] end] - [lindex [lsort -integer $xs] 0] \
      + [lindex [lsort -integer $ys] end] - [lindex [lsort -integer $ys] 0]}]
    if {$span < [ord::microns_to_dbu 150]} {
      continue
    }
    set box [$driver getBBox]
    set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    if {$old_loads == 0 && ![dict exists $before $name]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location $location -buffer_name eco_long
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -location $location -buffer_name eco_long
    }
    incr count
  }
  puts "eco long nets: $count buffered"
  return $count
}

# repair on estimates for the new nets, then route
hold_cells $start 1
detailed_placement
eco_hook placed
set long_buffers [buffer_long_nets $release_pins]
detailed_placement
repair
hold_cells $start 0
set rerouted [route_changes $release_pins edit]

# repair on extracted wires
# Every routed cell is held, new ones too, so that a round only adds buffers. The rounds go on until
# one changes nothing, three at most, as for the release.
proc repair_round {round} {
  extract_corners 6_eco_$round
  file delete {*}[glob $::results_dir/6_eco_$round*.spef]
  set cells [start_cells]
  set pins [net_pins]
  set held [movable_cells]
  global_route -start_incremental
  hold_cells $held 1
  repair
  hold_cells $held 0
  puts "eco round $round: [expr {[llength [$::block getInsts]] - [dict size $cells]}] buffers added"
  set changed [route_changes $pins "round $round"]
  incr ::rerouted $changed
  return $changed
}

for {set round 1} {$round <= 3} {incr round} {
  if {[repair_round $round] == 0} {
    break
  }
}
set buffers [expr {[llength [$block getInsts]] - [dict size $release_cells] + $removed - [llength $added] - $long_buffers}]
puts "eco repair: $buffers buffers added"

set antennas [check_antennas -report_file $reports/6_eco_antennas.rpt]
puts "eco antennas: $antennas"

# fill cells alone, as for the release
eco_hook fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_design 6_final

# final extraction and timing
extract_corners 6_final
set final_timing [timing_summary final]
set report $reports/6_final.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $reports/6_eco_summary.txt w]
puts $summary "cells removed       $removed"
puts $summary "cells added         [llength $added]"
puts $summary "long wire buffers   $long_buffers"
puts $summary "buffers from repair $buffers"
puts $summary "nets rerouted       $rerouted"
puts $summary "antenna violations  $antennas"
foreach {label index} {"setup at slow" 0 "setup at fast" 1 "hold at slow" 2 "hold at fast" 3} {
  puts $summary [format "%-19s %.3f ns before, %.3f ns after" $label [lindex $release_timing $index] [lindex $final_timing $index]]
}
close $summary

# a route with violations, an antenna or a failing slack stops the make
set failures {}
if {[file size $reports/6_eco_drc.rpt] > 0} {
  lappend failures "routing violations in $reports/6_eco_drc.rpt"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
if {[lindex [lsort -real $final_timing] 0] < 0} {
  lappend failures "negative slack"
}
if {[llength $failures] > 0} {
  error "eco: [join $failures {, }]"
}
