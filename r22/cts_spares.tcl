# spare flip-flops on near leaves
# Release 2.1's rule: the nearest register leaf of the free tree with room within reach, else a
# leaf buffer of its own fed from the nearest net with room that feeds register leaves. Release
# 2.2's tree fills more of those nets, so a spare that finds neither takes the nearest register
# leaf with room, which keeps it at the registers' level of the tree.
# The feed nets that reach the spares' own leaf buffers can run 100 to 400 um, so the tree stage
# sizes their drivers afterwards.
set spare_reach 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc manhattan {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# register leaves of the free tree, whose sinks are all flip-flops, and the nets that feed them
proc register_leaf {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set leaves {}
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_core_clk$} [$inst getName]] && [register_leaf $inst]} {
    lappend leaves $inst
    dict set feeds [[[$inst findITerm A] getNet] getName] [$inst findITerm A]
  }
}
if {![llength $leaves]} {
  error "spares: no register leaf of the free register tree"
}

set moved 0
set added 0
set spare_far {}
set distant {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set place [inst_centre $inst]
  set driver [net_driver [$clock_pin getNet]]
  if {$driver ne "" && [lsearch -exact $leaves $driver] >= 0 && [manhattan $place [inst_centre $driver]] <= $spare_reach} {
    continue
  }

  set best ""
  foreach leaf $leaves {
    set output [[$leaf findITerm X] getNet]
    set gap [manhattan $place [inst_centre $leaf]]
    if {$gap <= $spare_reach && [net_sinks $output] < 8 && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $output]
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    incr moved
    continue
  }

  set best ""
  dict for {name input} $feeds {
    set feed [$input getNet]
    set gap [manhattan $place [inst_centre [$input getInst]]]
    if {[net_sinks $feed] < 8 && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $feed]
    }
  }
  if {$best eq ""} {
    # where every feed is full, the nearest register leaf with room at any distance
    foreach leaf $leaves {
      set output [[$leaf findITerm X] getNet]
      set gap [manhattan $place [inst_centre $leaf]]
      if {[net_sinks $output] < 8 && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $output]
      }
    }
    if {$best eq ""} {
      lappend spare_far [$inst getName]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    lappend distant [format "%s %.0f um" [$inst getName] [lindex $best 0]]
    continue
  }
  set name spare_clock_leaf_[incr added]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm X] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
}
if {[llength $spare_far]} {
  error "spares: no net that feeds register leaves has room for [join $spare_far {, }]"
}
puts "spares: $moved flip-flops moved to a near leaf, $added on a leaf buffer of their own, [llength $distant] on a far register leaf ([join $distant {, }])"
global_connect
detailed_placement
