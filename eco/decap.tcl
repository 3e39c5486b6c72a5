namespace eval decap {
  variable bin 2000
  variable shapes
  variable rails
  variable rail_half 0
  variable rail_first 0
  variable rail_pitch 1
  variable metal1
  variable spacing
  variable wide_spacing
  variable nearest
}

proc decap::place_box {box x y width height orient} {
  lassign $box x_low y_low x_high y_high
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
  }
  list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]
}

proc decap::master_boxes {master} {
  variable metal1
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal1} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal1} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc decap::rail_covers {x_low x_high y} {
  variable rails
  if {![info exists rails($y)]} {
    return 0
  }
  foreach rail $rails($y) {
    if {$x_low >= [lindex $rail 0] && $x_high <= [lindex $rail 1]} {
      return 1
    }
  }
  return 0
}

# metal1 inside a follow-pin rail merges with the rail, so only the parts of a shape outside the
# rails are kept
proc decap::add_shape {box kind} {
  variable shapes
  variable bin
  variable rail_half
  variable rail_first
  variable rail_pitch
  lassign $box x_low y_low x_high y_high
  set pieces [list [list $y_low $y_high]]
  set centre [expr {$rail_first + (($y_low - $rail_half - $rail_first) / $rail_pitch) * $rail_pitch}]
  for {} {$centre - $rail_half < $y_high} {incr centre $rail_pitch} {
    if {$centre + $rail_half <= $y_low || ![rail_covers $x_low $x_high $centre]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$low < $centre - $rail_half} {
        lappend kept [list $low [expr {min($high, $centre - $rail_half)}]]
      }
      if {$high > $centre + $rail_half} {
        lappend kept [list [expr {max($low, $centre + $rail_half)}] $high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece low high
    for {set column [expr {$x_low / $bin}]} {$column <= $x_high / $bin} {incr column} {
      for {set line [expr {$low / $bin}]} {$line <= $high / $bin} {incr line} {
        lappend shapes($column,$line) [list $x_low $low $x_high $high $kind]
      }
    }
  }
}

proc decap::add_via {via x y kind} {
  variable metal1
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $metal1} {
      add_shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $kind
    }
  }
}

proc decap::collect {block} {
  variable shapes
  variable rails
  variable rail_half
  variable rail_first
  variable rail_pitch
  variable metal1
  array unset shapes
  array unset rails
  set rail_half 0

  # follow-pin rails
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend rails($centre) [list [$box xMin] [$box xMax]]
          set rail_half [expr {max($rail_half, ([$box yMax] - [$box yMin]) / 2)}]
        }
      }
    }
  }

  if {[array size rails] == 0} {
    error "decap: no follow-pin rails on [$metal1 getName]"
  }
  set rail_first [lindex [lsort -integer [array names rails]] 0]
  set rail_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

  # cell pins and obstructions
  array set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists boxes($name)]} {
      set boxes($name) [master_boxes $master]
    }
    lassign [$inst getLocation] x y
    foreach box $boxes($name) {
      add_shape [place_box $box $x $y [$master getWidth] [$master getHeight] [$inst getOrient]] cell
    }
  }

  # routed wires and vias, then the power grid
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via $via {*}[$shape getViaXY] routed
        } elseif {[$shape getTechLayer] eq $metal1} {
          add_shape [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] routed
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_via $via {*}[$box getViaXY] power
        } elseif {[$box getTechLayer] eq $metal1} {
          add_shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] power
        }
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $iterator
}

# Each Metal1 box of the decap between its rails must keep the layer's spacing to every other
# Metal1 shape, whatever its net, since the deck checks space and notch on merged Metal1. The
# spacing comes from the technology LEF table by the wider width and the parallel run.
proc decap::conflict {fingers x y width height orient} {
  variable shapes
  variable bin
  variable metal1
  variable spacing
  variable wide_spacing
  variable nearest
  if {![rail_covers $x [expr {$x + $width}] $y] || ![rail_covers $x [expr {$x + $width}] [expr {$y + $height}]]} {
    return "no rail"
  }
  set found ""
  set closest {}
  foreach finger $fingers {
    lassign [place_box $finger $x $y $width $height $orient] x_low y_low x_high y_high
    for {set column [expr {($x_low - $wide_spacing) / $bin}]} {$column <= ($x_high + $wide_spacing) / $bin} {incr column} {
      for {set line [expr {($y_low - $wide_spacing) / $bin}]} {$line <= ($y_high + $wide_spacing) / $bin} {incr line} {
        if {![info exists shapes($column,$line)]} {
          continue
        }
        foreach other $shapes($column,$line) {
          lassign $other other_x_low other_y_low other_x_high other_y_high kind
          set dx [expr {max(0, $other_x_low - $x_high, $x_low - $other_x_high)}]
          set dy [expr {max(0, $other_y_low - $y_high, $y_low - $other_y_high)}]
          if {$dx >= $wide_spacing || $dy >= $wide_spacing} {
            continue
          }
          set distance [expr {hypot($dx, $dy)}]
          if {$distance >= $wide_spacing} {
            continue
          }
          if {$distance >= $spacing} {
            set wider [expr {max(min($x_high - $x_low, $y_high - $y_low), \
              min($other_x_high - $other_x_low, $other_y_high - $other_y_low))}]
            if {$dx > 0 && $dy > 0} {
              set run 0
            } elseif {$dx > 0} {
              set run [expr {min($y_high, $other_y_high) - max($y_low, $other_y_low)}]
            } else {
              set run [expr {min($x_high, $other_x_high) - max($x_low, $other_x_low)}]
            }
            if {$distance >= [$metal1 getSpacing $wider $run]} {
              if {![dict exists $closest $kind] || $distance < [dict get $closest $kind]} {
                dict set closest $kind $distance
              }
              continue
            }
          }
          # a routed shape outranks a cell shape as the reason
          if {$found eq "" || $kind eq "routed"} {
            set found $kind
          }
        }
      }
    }
  }
  if {$found ne ""} {
    return "$found metal1"
  }
  dict for {kind distance} $closest {
    if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
      dict set nearest $kind $distance
    }
  }
  return ""
}

proc insert_clean_decap {report_file} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set decap::metal1 [[$db getTech] findLayer Metal1]
  set decap::spacing [$decap::metal1 getSpacing]
  set decap::wide_spacing [$decap::metal1 getSpacing 1000000 1000000]
  set decap::nearest {}
  set masters {}
  foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    lappend masters [$db findMaster $name]
  }
  decap::collect $block

  # decap metal1 clear of the rails
  foreach master $masters {
    set height [$master getHeight]
    set boxes {}
    foreach box [decap::master_boxes $master] {
      lassign $box x_low y_low x_high y_high
      set y_low [expr {max($y_low, $decap::rail_half)}]
      set y_high [expr {min($y_high, $height - $decap::rail_half)}]
      if {$y_high > $y_low} {
        lappend boxes [list $x_low $y_low $x_high $y_high]
      }
    }
    set fingers([$master getName]) $boxes
  }

  # free sites by row
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  array set row_at {}
  foreach row $rows {
    lappend row_at([[$row getBBox] yMin]) $row
  }
  set bottom [lindex [lsort -integer [array names row_at]] 0]
  array set used {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      if {$y + $height > [$box yMin]} {
        lappend used($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      lappend used($y) [list [$box xMin] [$box xMax]]
    }
  }

  # larger decap first, left to right along each row, nothing moved
  set placed {}
  set rejected {}
  set left {}
  set free_sites 0
  set decap_sites 0
  set count 0
  set serial 0
  set decaps {}
  foreach y [lsort -integer [array names row_at]] {
    foreach row $row_at($y) {
      set x0 [[$row getBBox] xMin]
      set site_width [[$row getSite] getWidth]
      set site_count [$row getSiteCount]
      set orient [$row getOrient]
      set free [lrepeat $site_count 1]
      if {[info exists used($y)]} {
        foreach span $used($y) {
          lassign $span x_low x_high
          set first [expr {max(0, ($x_low - $x0) / $site_width)}]
          set last [expr {min($site_count, ($x_high - $x0 + $site_width - 1) / $site_width)}]
          for {set site $first} {$site < $last} {incr site} {
            lset free $site 0
          }
        }
      }
      set site 0
      while {$site < $site_count} {
        if {![lindex $free $site]} {
          incr site
          continue
        }
        set run 0
        while {$site + $run < $site_count && [lindex $free [expr {$site + $run}]]} {
          incr run
        }
        incr free_sites $run
        set end [expr {$site + $run}]
        while {$site < $end} {
          set x [expr {$x0 + $site * $site_width}]
          set fitted ""
          set reason ""
          foreach master $masters {
            set sites [expr {[$master getWidth] / $site_width}]
            if {$site + $sites > $end} {
              continue
            }
            set name [$master getName]
            set verdict [decap::conflict $fingers($name) $x $y [$master getWidth] [$master getHeight] $orient]
            if {$verdict eq ""} {
              set fitted $master
              break
            }
            dict incr rejected "$name, $verdict"
            if {$reason eq ""} {
              set reason $verdict
            }
          }
          if {$fitted eq ""} {
            if {$reason eq ""} {
              set reason "run shorter than a decap"
            }
            dict incr left $reason
            incr site
            continue
          }
          while {[$block findInst DECAP_[incr serial]] ne "NULL"} {}
          set inst [odb::dbInst_create $block $fitted DECAP_$serial]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          lappend decaps $inst
          incr count
          dict incr placed [$fitted getName]
          foreach box $fingers([$fitted getName]) {
            decap::add_shape [decap::place_box $box $x $y [$fitted getWidth] [$fitted getHeight] $orient] decap
          }
          set sites [expr {[$fitted getWidth] / $site_width}]
          incr decap_sites $sites
          incr site $sites
        }
      }
    }
  }
  array unset decap::shapes

  global_connect
  set open 0
  foreach inst $decaps {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "decap: $open decap pins without a supply net"
  }

  # report
  set report [open $report_file w]
  set area 0.0
  puts $report [format "%-34s %10s %12s" master cells "area (um2)"]
  foreach master $masters {
    set name [$master getName]
    set number [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $number * $cell_area}]
    puts $report [format "%-34s %10d %12.1f" $name $number [expr {$number * $cell_area}]]
  }
  puts $report [format "%-34s %10d %12.1f" total $count $area]
  puts $report ""
  puts $report [format "%-34s %10d" "free sites" $free_sites]
  puts $report [format "%-34s %10d %11.1f%%" "sites with decap" $decap_sites \
    [expr {$free_sites > 0 ? 100.0 * $decap_sites / $free_sites : 0.0}]]
  puts $report ""
  puts $report "sites left to plain filler"
  dict for {reason number} $left {
    puts $report [format "  %-32s %10d" $reason $number]
  }
  puts $report ""
  puts $report "candidates rejected"
  dict for {reason number} $rejected {
    puts $report [format "  %-32s %10d" $reason $number]
  }
  if {[dict size $rejected] == 0} {
    puts $report "  none"
  }
  puts $report ""
  puts $report [format "%-34s %10.3f um" "metal1 spacing" [ord::dbu_to_microns $decap::spacing]]
  puts $report [format "%-34s %10.3f um" "metal1 spacing, widest" [ord::dbu_to_microns $decap::wide_spacing]]
  dict for {kind distance} $decap::nearest {
    puts $report [format "%-34s %10.3f um" "closest $kind metal1 to a decap" [ord::dbu_to_microns [expr {round($distance)}]]]
  }
  puts $report [format "%-34s %10.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
  close $report
  puts [format "decap: %d cells, %.1f um2, %.1f%% of %d free sites, report %s" $count $area \
    [expr {$free_sites > 0 ? 100.0 * $decap_sites / $free_sites : 0.0}] $free_sites $report_file]
  return $count
}
