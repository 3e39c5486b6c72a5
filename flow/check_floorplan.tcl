source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_design $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# outline, 3:2 with the long edge south
set ratio [expr {double([$die dx]) / [$die dy]}]
if {2 * [$die dx] != 3 * [$die dy]} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, ratio $ratio"
}

# macros: each found once, unrotated, inside the core, on the grid and clear of each other
set macro_orientations {
  *u_wmem_g0_a* R0 *u_wmem_g0_b* R0
  *u_wmem_g1_a* MX *u_wmem_g1_b* MX
  *u_wmem_g2_a* R0 *u_wmem_g2_b* R0
  *u_smem* R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, 7 expected"
}
foreach {pattern orientation} $macro_orientations {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $pattern matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set place($pattern) [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], $orientation expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# columns and rows: a west, b east, g0 over g1 over g2, the scale SRAM in the east half
# and no macro in the lowest band of the core
set lowest_band 250.0
foreach group {g0 g1 g2} {
  if {[info exists place(*u_wmem_${group}_a*)] && [info exists place(*u_wmem_${group}_b*)]} {
    if {[$place(*u_wmem_${group}_a*) xMax] >= [$place(*u_wmem_${group}_b*) xMin]} {
      fail "$group: SRAM a is not west of SRAM b"
    }
  }
}
if {[info exists place(*u_wmem_g0_a*)] && [info exists place(*u_wmem_g1_a*)] && [info exists place(*u_wmem_g2_a*)]} {
  if {!([$place(*u_wmem_g0_a*) yMin] > [$place(*u_wmem_g1_a*) yMin] && [$place(*u_wmem_g1_a*) yMin] > [$place(*u_wmem_g2_a*) yMin])} {
    fail "weight SRAM rows are not g0, g1, g2 from north to south"
  }
}
if {[info exists place(*u_smem*)] && 2 * [$place(*u_smem*) xMin] < [$core xMin] + [$core xMax]} {
  fail "scale SRAM is not in the east half"
}
foreach inst $macros {
  if {[um [[$inst getBBox] yMin]] - [um [$core yMin]] < $lowest_band} {
    fail "[$inst getName] lies in the lowest $lowest_band um of the core"
  }
}

# keep-out around the macros: no row within it, and once legalized no cell, and no cell either
# within the deeper keep-out in front of a pin edge where the floorplan has one
set halo_um 20.0
if {[info exists ::env(CHECK_HALO)]} {
  set halo_um $::env(CHECK_HALO)
}
set pin_halo_um $halo_um
if {[info exists ::env(CHECK_PIN_HALO)]} {
  set pin_halo_um $::env(CHECK_PIN_HALO)
}
set halo [expr {round($halo_um * $dbu)}]
set pin_halo [expr {round($pin_halo_um * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "row [$row getName] lies within $halo_um um of [$macro getName]"
    }
  }
}

proc pin_edge_keep {macro} {
  set keep [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    return [list [$keep xMin] [$keep yMax] [$keep xMax] [expr {[$keep yMax] + $::pin_halo}]]
  }
  return [list [$keep xMin] [expr {[$keep yMin] - $::pin_halo}] [$keep xMax] [$keep yMin]]
}
# the deeper keep-out is a placement blockage over the whole pin edge
if {$pin_halo > $halo} {
  foreach macro $macros {
    lassign [pin_edge_keep $macro] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no placement blockage keeps $pin_halo_um um in front of the pin edge of [$macro getName]"
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  if {!$::env(CHECK_LEGAL)} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "[$inst getName] lies within $halo_um um of [$macro getName]"
    }
    lassign [pin_edge_keep $macro] x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] lies within $pin_halo_um um of the pin edge of [$macro getName]"
    }
  }
}

# utilization of the core outside the SRAMs, with scan flops and before repair and the tree
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
puts [format "utilization %.1f %%, cells %.0f um2 over %.0f um2 of core outside the SRAMs" $utilization [expr {$cell_area / $dbu / $dbu}] [expr {(double([$core dx]) * [$core dy] - $macro_area) / $dbu / $dbu}]]
# The base revision sized the outline and is held to its plan. The second revision only reports
# its figure against the plan and fails above the ceiling, since a smaller drop is no fault.
set planned $::env(UTILIZATION)
set ceiling $::env(UTILIZATION_CEILING)
puts [format "utilization planned %s %%, ceiling %s %%" $planned $ceiling]
if {$::env(CHECK_UTILIZATION)} {
  if {$utilization > $ceiling} {
    fail [format "utilization %.1f %% above the routable ceiling of %s %%" $utilization $ceiling]
  }
  if {$::env(UTILIZATION_HELD) && abs($utilization - $planned) > 1.5} {
    fail [format "utilization %.1f %%, %s %% planned" $utilization $planned]
  }
}

# pins: the streams on the south edge in the listed order, the rest on the west edge below the SRAMs
set file [open $flow_dir/pins_south.txt]
set south [split [string trim [read $file]] \n]
close $file
set sram_bottom [$core yMax]
foreach inst $macros {
  if {[string match *u_wmem* [$inst getName]]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set last_x -1
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fail "pin [$bterm getName] has no shape"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin [$bterm getName] on $layer"
  }
  set pin_x($bterm) [$box xMin]
  if {[lsearch -exact $south [$bterm getName]] >= 0} {
    if {[$box yMin] != [$die yMin]} {
      fail "pin [$bterm getName] is not on the south edge"
    }
  } elseif {[$box xMin] != [$die xMin] || [$box yMax] > $sram_bottom} {
    fail "pin [$bterm getName] is not on the west edge below the SRAMs"
  }
}
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "south pin $name is not a port"
    continue
  }
  if {[info exists pin_x($bterm)]} {
    if {$pin_x($bterm) <= $last_x} {
      fail "south pin $name is out of order"
    }
    set last_x $pin_x($bterm)
  }
}

# routing layers: signals up to Metal5 and nothing on TopMetal2
set file [open $flow_dir/setup.tcl]
set text [read $file]
close $file
if {![regexp -- {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $text]} {
  fail "the flow does not keep signals and clocks to Metal2 to Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

# supplies: every supply pin on a net, each grid whole, each SRAM supply pin under a Metal4 via
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig [$iterm getSigType]
    if {($sig eq "POWER" || $sig eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# cells off their rows before detailed placement are judged by the grid alone
set grid_mode [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
    fail "grid of $net: $message"
  }
}
set strapped 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set sig [$iterm getSigType]
    if {($sig ne "POWER" && $sig ne "GROUND") || [$iterm getNet] eq "NULL"} {
      continue
    }
    # pin shapes in die coordinates, for R0 and MX alone
    lassign [$inst getOrigin] origin_x origin_y
    set flip [expr {[$inst getOrient] eq "MX" ? -1 : 1}]
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set y1 [expr {$origin_y + $flip * [$box yMin]}]
        set y2 [expr {$origin_y + $flip * [$box yMax]}]
        lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {min($y1, $y2)}] [expr {$origin_x + [$box xMax]}] [expr {max($y1, $y2)}]]
      }
    }
    set reached 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || $reached} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal4"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach rect $pins {
          lassign $rect x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set reached 1
            break
          }
        }
      }
    }
    if {$reached} {
      incr strapped
    } else {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is reached by no Metal5 strap"
    }
  }
}
puts "SRAM supply pins strapped: $strapped"


# scan chains, traced from each scan input through buffers to its scan output
# repair may put buffers or pairs of inverters on a chain
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && !$inverted} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {!$inverted} {
        lappend loads $iterm
      }
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output $inverted]
      }
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output [expr {!$inverted}]]
      }
    }
  }
  return $loads
}

set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]
      }
      fail "chain $chain: [llength $loads] scan loads after $length flops ($names)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $chain passes [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set last $flop
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $domain} {
      fail "chain $chain: [$flop getName] is clocked from '$root', not $domain"
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$flop getName] drives nothing"
      break
    }
  }
  puts "chain $chain: $length flops"
  if {$length == 0 || $length > $scan_chain_limit} {
    fail "chain $chain has $length flops"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
}

if {$faults > 0} {
  error "$faults faults against the floorplan and scan targets"
}
puts "floorplan and scan targets met"
