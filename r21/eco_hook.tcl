# open nets after the rounds
# The router's rounds can leave a neighbour's pin unreached (three scan links of the load unit's
# write data in one layout), so every net that the wiring check finds open is routed again.
source $::env(OPEN_NETS_SCRIPT)
route_open_nets $results_dir/reports/5_3_eco_wiring.rpt

# drivers sized up at the last drive and clock slew misses
# The routed repair's rounds left a few long nets over their driver's capacitance limit at the slow
# corner (a hold buffer at 320 fF and a repair buffer at 303 fF, where 300 are allowed) and a few
# register clock pins of far capture registers over the slew limit (276 ps at typical, 150 allowed).
# On the router's extraction, with 10% more capacitance at the slow corner than the repair reads,
# each driver over its limit takes the next size of its cell, or, a delay cell, a buffer beside it
# for its loads, and each clock driver of a register pin slower than 0.18 ns at the slow corner a
# size four times its own. Every net of a cell that changed or moved is routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_3_mend.spef
foreach {corner scale} {slow 1.232 fast 0.88} {
  set input [open $results_dir/5_3_mend.spef]
  set scaled $results_dir/5_3_mend_$corner.spef
  set output [open $scaled w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $output "*C_UNIT $scale PF"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  read_spef -corner $corner $scaled
  file delete $scaled
}

proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
      return $stem$larger
    }
  }
  return ""
}

set report $results_dir/reports/5_3_mend.rpt
report_check_types -max_capacitance -violators -scene slow > $report
set drivers {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)/(X|Y|Q)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} {
    dict set drivers $name capacitance
  }
}
close $channel

foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  if {![string match sg13g2_sdf* [get_property $inst ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > 0.18} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] clock
    }
  }
}

set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set sized {}
dict for {name reason} $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set larger [next_size [[$inst getMaster] getName]]
  if {$reason eq "clock" && $larger ne ""} {
    set larger [next_size $larger]
  }
  if {$larger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend sized "$name ($reason) $larger"
    continue
  }

  # a delay cell keeps its delay and drives a buffer beside it, which takes its loads
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_drive]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${name}_driven]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  lappend sized "$name ($reason) drives ${name}_drive"
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
if {[dict size $touched]} {
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_3_mend_drc.rpt -verbose 1
}
puts "mend: [llength $sized] drivers sized up, [dict size $touched] nets routed again"
foreach line $sized {
  puts "mend: $line"
}
route_open_nets $results_dir/reports/5_3_mend_wiring.rpt
file delete $results_dir/5_3_mend.spef
