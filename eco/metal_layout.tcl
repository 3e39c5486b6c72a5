source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir [file normalize [file dirname [info script]]]

# base-layer database
# load_design reads from the results folder and keys the clock setup on the stage number, so the
# input is read through a results folder of its own and must keep its stage name (6_final.odb)
set output_dir $results_dir
set results_dir [file dirname [file normalize $::env(ECO_DB)]]
load_design [file rootname [file tail $::env(ECO_DB)]]
set results_dir $output_dir
adjust_layers route
set block [ord::get_db_block]
set reports $results_dir/reports
set start_def [file rootname [file normalize $::env(ECO_DB)]].def
set started [clock seconds]

# extraction, read back for each corner
source [file join $eco_dir .. flow extract.tcl]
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
  puts [format "metal timing %s: setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast" \
    $label {*}$slacks]
  return $slacks
}

extract_corners 6_metal_start
file delete {*}[glob $results_dir/6_metal_start*.spef]
set start_timing [timing_summary start]

# every cell with its master and place, fill included
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc cell_changes {before label} {
  set after [cell_places]
  set counts [dict create added 0 removed 0 moved 0 resized 0]
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      continue
    }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $place 0]} {
      dict incr counts resized
    }
    if {[lrange $now 1 end] ne [lrange $place 1 end]} {
      dict incr counts moved
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
    }
  }
  puts "metal cells $label: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts moved] moved, [dict get $counts resized] resized"
  return $counts
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set start_cells [cell_places]
set start_pins [net_pins]

# edits
# The spares and the release field are dont_touch since the base-layer step, and the edits rewire
# their pins. The flag is lifted for the edits and set again on the same cells and nets after.
set untouchable {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    lappend untouchable $object
    $object setDoNotTouch 0
  }
}
source $::env(ECO_EDITS)
foreach object $untouchable {
  $object setDoNotTouch 1
}
if {![info exists ::metal_nets]} {
  error "metal: the edit script sets no ::metal_nets"
}

set failures {}
set edit_cells [cell_changes $start_cells edit]
if {[tcl::mathop::+ {*}[dict values $edit_cells]] > 0} {
  error "metal: the edits changed cells: $edit_cells"
}

# the touched nets, as listed and as found
set touched {}
foreach name $::metal_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: listed net $name does not exist"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal: listed net $name is a supply"
  }
  dict set touched $name $net
}
set unlisted {}
dict for {name pins} [net_pins] {
  if {!([dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins) && ![dict exists $touched $name]} {
    lappend unlisted $name
  }
}
if {[llength $unlisted] > 0} {
  error "metal: [llength $unlisted] nets changed pins but are not in ::metal_nets, first [lindex $unlisted 0]"
}
puts "metal edit: [dict size $touched] nets touched"

# no touched net may drive more loads than the Liberty fanout limit, tie nets aside
dict for {name net} $touched {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8 && !($driver ne "" && [$driver getName] in {sg13g2_tiehi sg13g2_tielo})} {
    error "metal: net $name drives $loads loads, over the fanout limit of 8"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# every other wire held as special wiring
# The router moves routed neighbours to make way, clock trunks too, and FIXED wires or dont_touch do
# not stop it. Each held net is made special with its shapes copied as special wires, and its own
# wire is detached so that it comes back unchanged once the touched nets are routed.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "metal hold: [dict size $held] nets, $held_shapes shapes"

proc release_net {name} {
  set net [$::block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  [dict get $::held $name] attach $net
  dict unset ::held $name
}

# held nets with wire up to Metal3 over a cell
proc blockers {inst} {
  set box [$inst getBBox]
  set found {}
  dict for {name wire} $::held {
    foreach special [[$::block findNet $name] getSWires] {
      foreach piece [$special getWires] {
        if {[$piece xMax] < [$box xMin] || [$piece xMin] > [$box xMax] || [$piece yMax] < [$box yMin] \
          || [$piece yMin] > [$box yMax]} {
          continue
        }
        set layer [$piece getTechLayer]
        if {$layer eq "NULL"} {
          set layer [[$piece getTechVia] getBottomLayer]
        }
        if {[$layer getRoutingLevel] <= 3} {
          lappend found $name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

# route of the touched nets
# A pin that the held wires shut in stops the router (DRT-0073, no access point). The held nets
# over that cell are then given back their own wires as ordinary nets, which the router may move
# aside, and the route starts again. Only the released nets that it really moved count as rerouted.
set released {}
proc route_metal {jumpers} {
  for {set try 1} {$try <= 20} {incr try} {
    global_route
    if {$jumpers} {
      repair_antennas -jumper_only -ratio_margin 10
    }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::reports/6_metal_drc.rpt -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {No access point for (\S+)/([^\s.]+)} $log -> name pin]} {
      error $message
    }
    set nets [blockers [$::block findInst $name]]
    if {[llength $nets] == 0} {
      error "metal: $name/$pin has no access and no held wire over it"
    }
    puts "metal route $try: $name/$pin shut in, [llength $nets] held nets released ([join $nets {, }])"
    foreach net $nets {
      release_net $net
      lappend ::released $net
    }
  }
  error "metal: pins still shut in after $try tries"
}
route_metal 0

# antennas of the routed nets
# No diode can be added. A net that breaks the rule is routed again with jumpers, which lift the
# part of its wire next to the gate onto the layer above, so that the long run is joined to the
# driver before it reaches the gate.
proc antenna_nets {} {
  set nets {}
  foreach name [concat [dict keys $::touched] $::released] {
    if {[check_antennas -net $name] > 0} {
      lappend nets $name
    }
  }
  return $nets
}

set jumped [antenna_nets]
if {[llength $jumped] > 0} {
  puts "metal antennas: [join $jumped {, }] routed again with jumpers"
  foreach name $jumped {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_metal 1
}

# held wires back
dict for {name wire} $held {
  release_net $name
}
puts "metal hold: [llength $released] nets released for pin access, the others restored"

# checks on the whole block
drt::check_drc -output_file $reports/6_metal_check.rpt
set antennas [check_antennas -report_file $reports/6_metal_antennas.rpt]
puts "metal antennas: $antennas"
set final_cells [cell_changes $start_cells final]
if {[tcl::mathop::+ {*}[dict values $final_cells]] > 0} {
  lappend failures "cells changed: $final_cells"
}
save_design 6_final

# wiring against the base-layer DEF
# Nets whose DEF wiring differs count as rerouted. Any such net that was neither touched nor
# released for pin access fails the step, as does any change to a component or special net.
set allowed $results_dir/6_metal_nets.txt
set channel [open $allowed w]
puts $channel [join [concat [dict keys $touched] $released] \n]
close $channel
set compared [catch {
  exec python3 $eco_dir/def_changes.py $start_def $results_dir/6_final.def --nets $allowed \
    --report $reports/6_metal_nets.rpt
} comparison]
puts $comparison
if {$compared} {
  lappend failures "DEF comparison: [join [regexp -all -inline {error: [^\n]+} $comparison] {, }]"
}
if {![regexp {nets rerouted +(\d+)} $comparison -> rerouted]} {
  error "metal: no count of rerouted nets from the DEF comparison"
}
set moved_aside 0
set channel [open $reports/6_metal_nets.rpt]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "rerouted" && [lsearch -exact $released [lindex $words 1]] >= 0} {
    incr moved_aside
  }
}
close $channel

# final extraction and timing
extract_corners 6_final
set final_timing [timing_summary final]
set report $reports/6_final.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# the worst setup and hold path through each touched net that carries a signal
set paths $reports/6_metal_paths.rpt
set channel [open $paths w]
puts $channel [format "%-48s %10s %10s" net "setup slow" "hold fast"]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [regexp {^spare_\d+_(high|low)$|_u_(high_L_HI|low_L_LO)$} $name]} {
    continue
  }
  set slacks {}
  foreach {check scene} {max slow min fast} {
    set found [find_timing_paths -through [get_nets $name] -path_delay $check -scenes $scene]
    lappend slacks [expr {[llength $found] ? [format %.3f [get_property [lindex $found 0] slack]] : "none"}]
  }
  puts $channel [format "%-48s %10s %10s" $name {*}$slacks]
}
close $channel

set violations [expr {[file size $reports/6_metal_drc.rpt] > 0 || [file size $reports/6_metal_check.rpt] > 0}]
set summary [open $reports/6_metal_summary.txt w]
puts $summary "nets touched        [dict size $touched]"
puts $summary "nets released       [llength $released] for pin access, $moved_aside moved"
puts $summary "nets rerouted       $rerouted"
foreach kind {added removed moved resized} {
  puts $summary [format "%-19s %d" "cells $kind" [dict get $final_cells $kind]]
}
puts $summary "routing violations  [expr {$violations ? "see 6_metal_drc.rpt, 6_metal_check.rpt" : 0}]"
puts $summary "antenna violations  $antennas"
puts $summary "antenna reroutes    [llength $jumped][expr {[llength $jumped] ? " ([join $jumped {, }])" : ""}]"
foreach {label index} {"setup at slow" 0 "setup at fast" 1 "hold at slow" 2 "hold at fast" 3} {
  puts $summary [format "%-19s %.3f ns before, %.3f ns after" $label [lindex $start_timing $index] [lindex $final_timing $index]]
}
puts $summary "run time            [expr {[clock seconds] - $started}] s"
close $summary

# a route with violations, an antenna, a changed cell or wire, or a failing slack stops the make
if {$violations} {
  lappend failures "routing violations in $reports/6_metal_drc.rpt or 6_metal_check.rpt"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
if {[lindex [lsort -real $final_timing] 0] < 0} {
  lappend failures "negative slack"
}
if {[llength $failures] > 0} {
  error "metal: [join $failures {, }]"
}
