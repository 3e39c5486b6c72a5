# hooks of the base-layer step: spare groups, the release field's tie pairs and decap

set spare_types {
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  xor sg13g2_xor2_1 1
  inv sg13g2_inv_1 2
  andor sg13g2_a21o_1 1
  orand sg13g2_o21ai_1 1
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_cells {}
set spare_flops {}

proc spare_make {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}

# a group at x, y in um, its inputs on its own tie cells
proc spare_group {index x y reason} {
  set location [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set prefix spare_$index
  foreach {kind master} {high sg13g2_tiehi low sg13g2_tielo} {
    set tie [spare_make $master ${prefix}_tie$kind]
    set net [odb::dbNet_create $::block ${prefix}_$kind]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set ties($kind) $net
    dict set ::eco_locations [$tie getName] $location
    lappend ::spare_cells $tie
  }
  foreach {kind master count} $::spare_types {
    for {set number 0} {$number < $count} {incr number} {
      set inst [spare_make $master ${prefix}_$kind$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          RESET_B { $iterm connect $ties(high) }
          CLK - SCD - SCE {}
          default { $iterm connect $ties(low) }
        }
      }
      dict set ::eco_locations [$inst getName] $location
      lappend ::spare_cells $inst
      if {$kind eq "flop"} {
        lappend ::spare_flops $inst
        clock_spare $inst $location
      }
    }
  }
}

proc eco_hook_edits {} {
  source $::env(SPARE_PLAN)
  puts "spares: [llength $::spare_cells] cells, [llength $::spare_flops] flip-flops"
}

# the unloaded cell of each tie pair stands beside its partner
proc eco_hook_unplaced {cells} {
  foreach inst $cells {
    set name [$inst getName]
    set partner [string map {.u_high .u_low .u_low .u_high} $name]
    set other [$::block findInst $partner]
    if {$partner eq $name || $other eq "NULL" || ![$other isPlaced]} {
      error "eco: $name connects to nothing placed"
    }
    $inst setLocation {*}[$other getLocation]
    $inst setPlacementStatus PLACED
  }
}

# clock leaves
# A spare flop takes the nearest leaf with room below the fanout limit of 8 that no clock gate
# drives, so that a fix can use it for any register of that clock.
proc clock_root {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr seen] > 40} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return gated
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc free_leaves {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set flops {}
    set macros 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          incr macros
        } elseif {[$master isSequential]} {
          lappend flops [centre_of [$iterm getInst]]
        }
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $flops] == 0 || $macros > 0 || $sinks >= 8 || $driver eq ""} {
      continue
    }
    set root [clock_root $net]
    if {$root in {core_clk cfg_clk}} {
      lappend leaves [list $net $sinks $root $flops]
    }
  }
  return $leaves
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {first second} {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# the flop that drives a scan input, through the hold buffers of the link
proc chain_driver {net} {
  for {set step 0} {$step < 12} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# chain links: a flop whose output feeds the scan input of the next
proc chain_links {} {
  set links {}
  foreach inst [$::block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [$scan getNet]
    set from [chain_driver $net]
    if {$from ne ""} {
      lappend links [list $from $inst $net]
    }
  }
  return $links
}

# A spare flop stands beside the nearest register of the nearest clock leaf with room, so that it
# shares that leaf's latency. The tree keeps its cells, and only the leaf's sinks grow.
proc clock_spare {flop location} {
  if {![info exists ::leaves]} {
    set ::leaves [free_leaves]
  }
  lassign $location x y
  set best ""
  foreach leaf $::leaves {
    lassign $leaf net sinks root flops
    if {[sink_count $net] >= 8} {
      continue
    }
    foreach point $flops {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $root $point]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no clock leaf with room for [$flop getName]"
  }
  lassign $best distance net root point
  if {$distance > [ord::microns_to_dbu $::leaf_reach]} {
    set net [new_leaf $flop $location]
    set root [clock_root $net]
    set point $location
    set distance 0
  }
  [$flop findITerm CLK] connect $net
  dict set ::eco_locations [$flop getName] $point
  dict set ::spare_clocks [$flop getName] [list $root [$net getName] [ord::dbu_to_microns [expr {round($distance)}]]]
}
set spare_clocks {}

# Where every leaf near a group is full, the group's flop gets a leaf of its own, a buffer of the
# leaf buffers' type on the nearest branch with room, so that the tree's other sinks keep their
# leaves.
set leaf_reach 60
set leaf_buffers {}
proc branches {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          lappend buffers $inst
        }
      }
    }
    if {[llength $buffers] > 0 && $sinks < 8 && [clock_root $net] in {core_clk cfg_clk}} {
      lappend found [list $net $buffers]
    }
  }
  return $found
}

proc new_leaf {flop location} {
  if {![info exists ::branches]} {
    set ::branches [branches]
  }
  lassign $location x y
  set best ""
  foreach branch $::branches {
    lassign $branch net buffers
    if {[sink_count $net] >= 8} {
      continue
    }
    foreach buffer $buffers {
      lassign [centre_of $buffer] bx by
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $buffer]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no clock branch with room for [$flop getName]"
  }
  lassign $best distance branch buffer
  set name [string map {_flop _clock} [$flop getName]]
  set inst [spare_make [[$buffer getMaster] getName] [string map {_flop _leaf} [$flop getName]]]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $branch
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set ::eco_locations [$inst getName] $location
  lappend ::spare_cells $inst
  lappend ::leaf_buffers $inst
  return $net
}

# scan enable from the nearest branch of its tree with room below the fanout limit, so that no
# branch needs a new buffer
proc enable_net {flop fallback} {
  if {![info exists ::enables]} {
    set ::enables {}
    foreach net [$::block getNets] {
      set points {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] isSequential]} {
          lappend points [centre_of [$iterm getInst]]
        }
      }
      if {[llength $points] > 0} {
        lappend ::enables [list $net $points]
      }
    }
  }
  lassign [centre_of $flop] x y
  set best ""
  foreach entry $::enables {
    lassign $entry net points
    if {[sink_count $net] >= 8} {
      continue
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    return $fallback
  }
  return [lindex $best 1]
}

# no chain crosses a clock domain, so a spare joins a chain of its own clock
set roots {}
proc leaf_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![dict exists $::roots $name]} {
    set root [clock_root $net]
    if {$root eq "gated"} {
      # a gated leaf reaches its clock port through the gate's clock pin
      set root [gated_root $net]
    }
    dict set ::roots $name $root
  }
  return [dict get $::roots $name]
}

proc gated_root {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0 && [incr seen] < 40} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A link into a register on the spare's own leaf sees no skew on the shift path, so it is
# preferred to a nearer one on another leaf, which would need hold buffers.
set link_penalty 100

proc eco_hook_placed {} {
  set links [chain_links]
  set report [open $::reports/spare_flops.rpt w]
  puts $report [format "%-16s %-9s %-32s %10s %10s  %s" flop clock leaf "group um" "chain um" "chain: after, before"]
  foreach flop $::spare_flops {
    lassign [dict get $::spare_clocks [$flop getName]] root leaf distance

    # into the chain between the nearest linked pair
    set link ""
    foreach candidate $links {
      lassign $candidate from to chain
      if {[lsearch -exact $::taken_links [$to getName]] >= 0 || [leaf_root [[$to findITerm CLK] getNet]] ne $root} {
        continue
      }
      # synchronizer stages keep their own neighbours in the chain
      if {[string match *sync* [$from getName]] || [string match *sync* [$to getName]]} {
        continue
      }
      set length [expr {[gap $from $flop] + [gap $to $flop]}]
      if {[[$to findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        set length [expr {$length + [ord::microns_to_dbu $::link_penalty]}]
      }
      if {$link eq "" || $length < [lindex $link 0]} {
        set link [list $length {*}$candidate]
      }
    }
    if {$link eq ""} {
      error "spares: no scan link for [$flop getName]"
    }
    lassign $link length from to chain
    set length [expr {[gap $from $flop] + [gap $to $flop]}]
    lappend ::taken_links [$to getName]
    [$flop findITerm SCE] connect [enable_net $flop [[$to findITerm SCE] getNet]]
    set held [$to isDoNotTouch]
    $to setDoNotTouch 0
    [$to findITerm SCD] disconnect
    [$flop findITerm SCD] connect $chain
    set output [odb::dbNet_create $::block [$flop getName]_scan]
    [$flop findITerm Q] connect $output
    [$to findITerm SCD] connect $output
    $to setDoNotTouch $held
    puts $report [format "%-16s %-9s %-32s %10.1f %10.1f  %s, %s" [$flop getName] $root $leaf $distance \
      [ord::dbu_to_microns $length] [$from getName] [$to getName]]
  }
  close $report

  # spares and the release field stay as placed and sized
  foreach inst $::spare_cells {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  foreach inst [$::block getInsts] {
    if {[string match u_regs.u_metal_release.* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: [llength $::spare_flops] flip-flops clocked and stitched, [llength $::leaf_buffers] leaf buffers added"
}
set taken_links {}

proc eco_hook_fill {} {
  foreach inst $::spare_cells {
    $inst setPlacementStatus PLACED
  }
  source $::env(DECAP_SCRIPT)
  insert_clean_decap $::reports/decap.rpt
}
