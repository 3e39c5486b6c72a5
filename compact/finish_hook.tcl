set block [ord::get_db_block]
set compact_dir [file normalize [file dirname [info script]]]
set reports $results_dir/reports

# spare groups after legalization and after routing
foreach stage {3_3_place 5_3_eco} {
  exec python3 $compact_dir/spare_plan.py $results_dir/$stage.def $::env(NETLIST) --measure \
    --plan $results_dir/spare_plan.tcl --report $reports/${stage}_spares.rpt >@ stdout
}

# spare cells as placed: gates and ties dont_touch, flops free, all firm in place
set faults {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\D+)\d*$} [$inst getName] -> kind]} {
    continue
  }
  if {$kind eq "flop"} {
    lappend spare_flops $inst
    if {[$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is dont_touch"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend faults "[$inst getName] is not dont_touch"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
}

# spare flops on the register tree
# Each clock pin must reach core_clk through the register tree's delay buffers and no buffer of the
# SRAM branch, on a leaf within the fanout limit of 8.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set report [open $reports/6_spare_clocks.rpt w]
puts $report [format "%-16s %-32s %-32s %6s %8s %8s" flop leaf "leaf buffer" sinks buffers "gap um"]
set full 0
foreach flop $spare_flops {
  set leaf [[$flop findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    lappend faults "[$flop getName] has no clock"
    continue
  }
  set net $leaf
  set path {}
  while {[llength [$net getBTerms]] == 0 && [llength $path] < 40} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lappend path [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set root [expr {[llength [$net getBTerms]] > 0 ? [[lindex [$net getBTerms] 0] getName] : ""}]
  set sinks [sinks_of $leaf]
  set leaf_driver [driver_of $leaf]
  set gap 0.0
  if {$leaf_driver ne ""} {
    set a [$flop getBBox]
    set b [$leaf_driver getBBox]
    set gap [ord::dbu_to_microns [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
  }
  puts $report [format "%-16s %-32s %-32s %6d %8d %8.1f" [$flop getName] [$leaf getName] [lindex $path 0] $sinks \
    [llength $path] $gap]
  if {$root ne "core_clk" || [lsearch -glob $path register_clock_delay_3] < 0} {
    lappend faults "[$flop getName] is not on the register tree of core_clk: [join $path { < }]"
  }
  if {[lsearch -glob $path sram_clock*] >= 0} {
    lappend faults "[$flop getName] is on the SRAM branch"
  }
  if {$sinks > 8} {
    lappend faults "[$flop getName] is on a leaf of $sinks sinks"
  }
  if {$sinks >= 8} {
    incr full
  }
}
if {[llength $spare_flops] == 0} {
  lappend faults "no spare flops"
}
puts $report ""
puts $report "[llength $spare_flops] spare flops, [expr {[llength $spare_flops] - $full}] on leaves with room below the fanout limit of 8"
close $report

# stubs of the release field
# The end of each stub is its diode's pin, and the gap is that from the pin to the read-path pin
# that the partner tie drives.
proc pin_gap {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  ord::dbu_to_microns [expr {$dx + $dy}]
}

proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "stubs: [$tie getName] has no output"
}

set report [open $reports/6_stubs.rpt w]
puts $report [format "%-34s %-34s %10s %-16s %-26s %9s" bit "stub net" "wire um" layers "read-path pin" "gap um"]
set stubs 0
foreach end [$block getInsts] {
  if {![regexp {^(u_regs\.u_metal_release\.g_bit\\?\[\d+\\?\])\.u_stub$} [$end getName] -> bit]} {
    continue
  }
  incr stubs
  set net [[$end findITerm A] getNet]
  set wire [$net getWire]
  set length 0
  set layers {}
  if {$wire ne "NULL"} {
    set length [ord::dbu_to_microns [$wire getLength]]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $iterator
  }
  set pin ""
  foreach level {high low} {
    set tie_net [tie_net [$block findInst $bit.u_$level]]
    if {$tie_net ne $net} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin $iterm
        }
      }
    }
  }
  if {$pin eq ""} {
    lappend faults "$bit has no read-path pin"
    continue
  }
  set gap [pin_gap [$end findITerm A] $pin]
  puts $report [format "%-34s %-34s %10.2f %-16s %-26s %9.2f" $bit [$net getName] $length [join [dict keys $layers] ,] \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $gap]
  if {$length == 0} {
    lappend faults "the stub of $bit has no wire"
  }
}
close $report
if {$stubs == 0} {
  lappend faults "no stubs of the release field"
}

if {[llength $faults] > 0} {
  error "features: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
}

# decap where every Metal1 finger keeps the technology LEF's spacing, as in release 1.2
source [file join $compact_dir .. eco decap.tcl]
insert_clean_decap $reports/6_decap.rpt
