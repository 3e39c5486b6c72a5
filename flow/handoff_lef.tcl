source [file join [file dirname [info script]] handoff.tcl]
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract with every used layer blocked over the whole die
set abstract $work_dir/wce_occupied.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND wce\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no obstruction section in $abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]]
set layers [lmap {match name} $layers {set name}]

# keep-outs of the pins
# The writer's obstruction also covers the block's own pins, which would leave the chip no way
# onto them. Each pin is cut out with the layer's spacing around it.
proc keep_outs {layer} {
  set spacing [[$::tech findLayer $layer] getSpacing]
  set boxes {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return $boxes
}

# the die less the keep-outs, as rectangles cut in horizontal bands
proc blocked {boxes} {
  set left [$::die xMin]
  set right [$::die xMax]
  set edges [list [$::die yMin] [$::die yMax]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges [expr {max($y0, [$::die yMin])}] [expr {min($y1, [$::die yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend covered [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
      }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend free [list $x $right]
    }

    # a band that continues one above it grows that rectangle
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $low
      }
    }
    dict for {span bottom} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span bottom} $open {
    lappend rects [list [lindex $span 0] $bottom [lindex $span 1] [$::die yMax]]
  }
  return $rects
}

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  regsub {\.?0+$} $text "" text
  return $text
}

set obstructions {}
set section [list "  OBS"]
foreach layer $layers {
  set rects [blocked [keep_outs $layer]]
  dict set obstructions $layer $rects
  lappend section "    LAYER $layer ;"
  foreach rect $rects {
    lappend section "      RECT [join [lmap value $rect {um $value}]] ;"
  }
}
set text "[string range $text 0 $start][join $section \n][string range $text $end end]"
set lef $handoff_dir/wce.lef
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# every SRAM lies under the obstructions of Metal1 to Metal5
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $obstructions $layer]} {
      error "the abstract has no obstruction on $layer"
    }
    set covered 0.0
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + double($width) * $height}]
      }
    }
    if {$covered < $area} {
      error "[$inst getName] is not covered on $layer"
    }
  }
}
dict for {layer rects} $obstructions {
  puts "$layer: [llength $rects] obstruction rectangles"
}
