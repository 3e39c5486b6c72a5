source [file join [file dirname [info script]] handoff.tcl]
read_db $results_dir/6_final.odb
read_spef $handoff_dir/wce_$corner.spef
set wce_corner $corner
read_sdc $handoff_dir/wce_$mode.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# feed points, where the chip's straps cross the supply stripes
set feed_file $::env(FEED_POINTS)
set channel [open $feed_file]
set text [read $channel]
close $channel

set report $report_dir/ir-$mode-$corner.rpt
set lines [list \
  "wce static IR drop, $mode mode, $corner, supply [format %.2f $supply_volts] V" \
  [format "power %.1f mW, from the Liberty files with the timer's default activity in this mode" [expr {1000 * $power}]] \
  "fed at the points of $feed_file, each a square of its stripe's width, listed in ir-NET-$mode-$corner.vsrc" \
  "" \
  [format "%-4s %6s %7s %8s %6s  %s" net points "volts" "worst mV" "%" "worst instance pin (x, y um), average drop"]]
set key {}

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  if {![regexp [format {sources\.%s = \[(.*?)\n\]} $net] $text -> body]} {
    error "$feed_file has no feed points for $net"
  }
  set points [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $body]
  if {![llength $points]} {
    error "$feed_file lists no feed point for $net"
  }

  # the solver places its sources on the net's top layer, so every point must be there
  set stripes {}
  set top_level 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top [$layer getName]
        set stripes {}
      }
      if {[$layer getName] eq $top} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set sources {}
  foreach {match layer x y} $points {
    if {$layer ne $top} {
      error "feed point ($x, $y) of $net is on $layer, and the solver feeds only its top layer $top"
    }
    set under {}
    foreach stripe $stripes {
      lassign $stripe left low right high
      if {$x * $dbu >= $left && $x * $dbu <= $right && $y * $dbu >= $low && $y * $dbu <= $high} {
        set under $stripe
        break
      }
    }
    if {$under eq ""} {
      error "feed point ($x, $y) lies on no $top wire of $net"
    }
    lassign $under left low right high
    set size [expr {double(min($right - $left, $high - $low)) / $dbu}]
    lappend sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  set source_file $report_dir/ir-$net-$mode-$corner.vsrc
  write_lines $source_file $sources

  # drop at each cell's supply pin
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $work_dir/ir-$net-$mode-$corner.csv
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
  set channel [open $voltage_file]
  gets $channel
  set worst -1.0
  set total 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place "[string map {\\ {}} $instance]/$terminal ($x, $y)"
    }
  }
  close $channel
  if {!$count} {
    error "the solver gave no voltage for $net"
  }
  set share [expr {100.0 * $worst / $supply_volts}]
  lappend lines [format "%-4s %6d %7.2f %8.2f %6.3f  %s, average %.2f mV" $net [llength $sources] $volts \
    [expr {1000 * $worst}] $share $place [expr {1000 * $total / $count}]]
  lappend key [format "%s %.2f mV (%.3f %%) on %d points" $net [expr {1000 * $worst}] $share [llength $sources]]
}

write_lines $report $lines
write_lines $work_dir/ir-$mode-$corner.key [list [format "%-5s %-16s %.1f mW, worst drop %s" \
  $mode $corner [expr {1000 * $power}] [join $key ", "]]]
