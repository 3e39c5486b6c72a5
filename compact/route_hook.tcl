# stubs of the release field
# The open output of each bit's tie pair gets a net to an antenna diode beside the read-path pin
# that its partner drives, so that a metal change of the bit moves only that pin from one tie net
# to the other. The diode gives the router a second pin and the stub a diffusion, so the wire is
# routed and is no floating antenna.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "stubs: [$inst getName] has no output"
}

proc loads_of {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs\.u_metal_release\.g_bit\\?\[\d+\\?\])\.u_(high|low)$} [$inst getName] -> bit level]} {
    dict set pairs $bit $level $inst
  }
}
if {[dict size $pairs] == 0} {
  error "stubs: no tie pairs of u_regs.u_metal_release"
}

set stubs {}
dict for {bit pair} $pairs {
  if {[dict size $pair] != 2} {
    error "stubs: $bit has no tie pair"
  }
  set high [dict get $pair high]
  set low [dict get $pair low]
  set high_loads [loads_of [[output_of $high] getNet]]
  set low_loads [loads_of [[output_of $low] getNet]]
  if {[llength $high_loads] + [llength $low_loads] != 1} {
    error "stubs: $bit drives [llength $high_loads] pins from its high cell and [llength $low_loads] from its low cell, not one"
  }
  if {[llength $high_loads] == 1} {
    lassign [list $low $high [lindex $high_loads 0]] open partner pin
  } else {
    lassign [list $high $low [lindex $low_loads 0]] open partner pin
  }

  # the open cell beside its partner, on a net of its own
  set output [output_of $open]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${bit}.stub"]
    $output connect $net
  }
  $open setLocation {*}[$partner getLocation]
  $open setPlacementStatus PLACED

  # the far end beside the read-path pin
  set end [odb::dbInst_create $block $diode "${bit}.u_stub"]
  $net setDoNotTouch 0
  [$end findITerm A] connect $net
  $end setLocation {*}[[$pin getInst] getLocation]
  $end setPlacementStatus PLACED
  foreach cell [list $open $partner $end] {
    $cell setDoNotTouch 1
  }
  $net setDoNotTouch 1
  [[output_of $partner] getNet] setDoNotTouch 1
  lappend stubs $bit
}
global_connect
detailed_placement
puts "stubs: [llength $stubs] bits of the release field, [join $stubs {, }]"
