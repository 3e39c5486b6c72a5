# spare groups on the first global placement, before the chains are stitched
set block [ord::get_db_block]
set compact_dir [file normalize [file dirname [info script]]]
write_def $results_dir/3_1_spare_start.def
exec python3 $compact_dir/spare_plan.py $results_dir/3_1_spare_start.def $::env(NETLIST) \
  --plan $results_dir/spare_plan.tcl --report $results_dir/reports/3_1_spare_plan.rpt >@ stdout
file delete $results_dir/3_1_spare_start.def

# free spans of each row, in dbu
# The rows are cut round the SRAMs already, and the pin-edge keep-outs are taken out here.
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [[$block getCoreArea] xMin]
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y spans} $row_spans {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spans {y} {
  if {![dict exists $::row_spans $y]} {
    return {}
  }
  set spans [dict get $::row_spans $y]
  if {[dict exists $::taken $y]} {
    foreach cut [dict get $::taken $y] {
      lassign $cut cut_low cut_high
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend kept $span
          continue
        }
        if {$cut_low > $low} {
          lappend kept [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend kept [list $cut_high $high]
        }
      }
      set spans $kept
    }
  }
  return $spans
}

# left edges on the site grid where a run of the given width fits in a row
proc left_edges {y width} {
  set ranges {}
  foreach span [free_spans $y] {
    lassign $span low high
    set low [expr {$low + ($::site_width - ($low - $::core_left) % $::site_width) % $::site_width}]
    if {$low + $width <= $high} {
      lappend ranges [list $low [expr {$high - $width}]]
    }
  }
  return $ranges
}

proc snap {x} {
  expr {$::core_left + (($x - $::core_left) / $::site_width) * $::site_width}
}

# two abutting rows of a group, the flop's row and the rest, nearest to the group's place
proc group_place {x y first_width second_width} {
  set best ""
  set rows [lsort -integer [dict keys $::row_spans]]
  foreach low $rows {
    set high [expr {$low + $::row_height}]
    set dy [expr {abs($low + $::row_height - $y)}]
    if {$dy > 100 * $::dbu || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    foreach first [left_edges $low $first_width] {
      foreach second [left_edges $high $second_width] {
        set from [expr {max([lindex $first 0], [lindex $second 0])}]
        set to [expr {min([lindex $first 1], [lindex $second 1])}]
        if {$from > $to} {
          continue
        }
        set left [snap [expr {min(max($x - max($first_width, $second_width) / 2, $from), $to)}]]
        if {$left < $from} {
          incr left $::site_width
        }
        if {$left > $to} {
          continue
        }
        set cost [expr {hypot($left + max($first_width, $second_width) / 2 - $x, $dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $low $high]
        }
      }
    }
  }
  return $best
}

proc spare_make {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}

# a group at x, y in um, fixed on two rows so that placement and legalization keep it whole
set spare_cells {}
set spare_flops {}
set core_clock [[$block findBTerm core_clk] getNet]
proc spare_group {index x y reason} {
  set prefix spare_$index
  set cells {}
  foreach {kind master} $::spare_ties {
    set tie [spare_make $master ${prefix}_tie$kind]
    set net [odb::dbNet_create $::block ${prefix}_$kind]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set ties($kind) $net
    lappend cells $tie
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
          CLK { $iterm connect $::core_clock }
          SCD - SCE {}
          default { $iterm connect $ties(low) }
        }
      }
      lappend cells $inst
      if {$kind eq "flop"} {
        lappend ::spare_flops $inst
      }
    }
  }

  # the widest cell, the flop, leads one row and the rest fill the other
  set rows {{} {}}
  set widths {0 0}
  foreach inst [lsort -command wider $cells] {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set place [group_place [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] {*}$widths]
  if {$place eq ""} {
    error "spares: no room for group $index near $x $y"
  }
  lassign $place cost left low high
  foreach row $rows row_y [list $low $high] {
    set x_next $left
    foreach inst $row {
      $inst setOrient [dict get $::row_orients $row_y]
      $inst setLocation $x_next $row_y
      $inst setPlacementStatus FIRM
      if {![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      incr x_next [[$inst getMaster] getWidth]
    }
    dict lappend ::taken $row_y [list $left $x_next]
  }
  lappend ::spare_cells {*}$cells

  # a dont_touch net takes no new pin, so the tie nets are marked once every input is on them
  foreach kind [array names ties] {
    $ties($kind) setDoNotTouch 1
  }
  dict incr ::spare_groups $reason
  set ::spare_shift [expr {max($::spare_shift, $cost / $::dbu)}]
}
set spare_groups {}
set spare_shift 0.0

proc wider {first second} {
  expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
}

source $results_dir/spare_plan.tcl
puts [format "spares: %d cells in %d groups (%s), %d flip-flops on core_clk, groups at most %.1f um from their places" \
  [llength $spare_cells] [tcl::mathop::+ {*}[dict values $spare_groups]] $spare_groups [llength $spare_flops] $spare_shift]

# the release field's tie pairs stay as synthesized, and their nets get no repair
foreach inst [$block getInsts] {
  if {[string match u_regs.u_metal_release.* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
