source [file join [file dirname [info script]] .. compact route_hook.tcl]

# antenna diodes at far port buffers
# Placement can draw an input's port buffer up to a millimetre from its pin, towards the unit that
# it feeds, and the router then finds no room for a diode on the long wire (load_data[52] at 1.1 mm,
# ratio 746 against 200). Each input pin whose loads stand farther than 300 um from it gets a
# diode beside each such load.
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu 300]} {
      continue
    }
    set end [odb::dbInst_create $block $diode port_diode_[incr diodes]]
    [$end findITerm A] connect $net
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    $end setDoNotTouch 1
  }
}
global_connect
detailed_placement
puts "antennas: $diodes diodes beside port buffers far from their pins"
