set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis sized its buffers for its own wire estimate. They go before the floorplan check, and
# placement's repair buffers the placed wires again. Buffers at ports stay, or the scan outputs,
# which the RTL ties low, would end on one net.
set buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  error "no synthesized buffer to remove"
}
remove_buffers {*}[get_cells $buffers]
puts "[llength $buffers] synthesized buffers removed"

# SRAM read capture
# The registers that take each SRAM's read data stand in a band beside its data pins, so that the
# read, which takes 5.3 to 5.6 ns at the slow corner, ends on a short wire.
set band 15.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set flops {}
  set pin_x {}
  set pin_y {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend pin_x [$box xMin] [$box xMax]
    lappend pin_y [$box yMin]
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} {
            dict set flops [$inst getName] $inst
          } elseif {[llength [$inst getITerms]] <= 4} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  if {![dict size $flops]} {
    error "no capture register found for [$macro getName]"
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set x_low [expr {max([[$block getCoreArea] xMin], [tcl::mathfunc::min {*}$pin_x] - round(20.0 * $dbu))}]
  set x_high [expr {min([[$block getCoreArea] xMax], [tcl::mathfunc::max {*}$pin_x] + round(20.0 * $dbu))}]
  # the band starts where the pin edge's keep-out ends
  set pins_below [expr {[tcl::mathfunc::min {*}$pin_y] < $middle}]
  set edge [expr {$pins_below ? [$box yMin] : [$box yMax]}]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[$keep_out xMax] <= [$box xMin] || [$keep_out xMin] >= [$box xMax]} continue
    if {$pins_below && [$keep_out yMax] == [$box yMin]} {
      set edge [expr {min($edge, [$keep_out yMin])}]
    } elseif {!$pins_below && [$keep_out yMin] == [$box yMax]} {
      set edge [expr {max($edge, [$keep_out yMax])}]
    }
  }
  if {$edge == ($pins_below ? [$box yMin] : [$box yMax])} {
    error "no pin-edge keep-out found at [$macro getName]"
  }
  if {$pins_below} {
    set y_high $edge
    set y_low [expr {$y_high - round($band * $dbu)}]
  } else {
    set y_low $edge
    set y_high [expr {$y_low + round($band * $dbu)}]
  }
  set name [string map {. _ / _} [$macro getName]]_capture
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  dict for {flop inst} $flops {
    $group addInst $inst
  }
  puts [format "%s: %d capture registers in %.1f x %.1f um at (%.1f, %.1f)" [$macro getName] [dict size $flops] \
    [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]]
}

# spare groups and the release field's stubs, as in release 2.1
source [file join [file dirname [info script]] .. r21 place_hook.tcl]
