# Clock transition trim, on the routed database after the final stage
# Sign-off's extraction reads some clock nets heavier than the router's extraction that the final
# stage times. With ECO_CLOCK_TRANSITION set (ns), each driver of a pin of the clock trees above it
# at the slow corner on the router's extraction takes the next size, where the larger cell finds a
# site within ECO_CLOCK_TRANSITION_MOVE um and no pin of the trees rises above the aim; its nets are
# then routed again. Every other cell keeps its master and place, and every other net its wires.
set flow_dir [file normalize [file dirname [info script]]]
set results_dir [file normalize $::env(PNR_DIR)]
source $flow_dir/extract.tcl
set_thread_count $::env(THREADS)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set aim $::env(ECO_CLOCK_TRANSITION)
set move_limit [setting ECO_CLOCK_TRANSITION_MOVE 10]

# the final stage's libraries: the flow platform's for the cells, the kit's for the SRAMs
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
set corners {slow_1p08V_125C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_lib_dir/${sram}_[string map {m40C m55C} $corner].lib
  }
}

# the final stage's database stays beside the result
foreach extension {odb def v} {
  file rename -force $results_dir/5_3_eco.$extension $results_dir/5_3_eco_untrimmed.$extension
}
read_db $results_dir/5_3_eco_untrimmed.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# settings of the routed stages
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer share} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $share
}
if {[setting OPEN_NETS_SCRIPT ""] ne ""} {
  source $::env(OPEN_NETS_SCRIPT)
}

proc read_parasitics {} {
  global results_dir corners extract_scales
  set scales {}
  foreach corner $corners {
    dict set scales $corner [dict get $extract_scales $corner]
  }
  set files [write_corner_spefs $results_dir/5_3_eco_clock_transition $scales]
  read_corner_spefs $results_dir/5_3_eco_clock_transition $corners
  foreach file $files {
    file delete $file
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {side corner} {
  set slacks [lmap end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    get_property $end slack
  }]
  if {![llength $slacks]} {
    error "no [expr {$side eq "max" ? "setup" : "hold"}] check timed at $corner"
  }
  tcl::mathfunc::min {*}$slacks
}

proc timing_line {label} {
  set words {}
  foreach corner $::corners {
    lappend words [format "%s setup %+.3f ns, hold %+.3f ns" $corner [worst max $corner] [worst min $corner]]
  }
  return "$label: [join $words {; }]"
}

# every input pin of the clock trees, from the clock ports through buffers, inverters and clock
# gates' clock pins, with the instance that drives its net
proc clock_pins {} {
  set pins {}
  set seen {}
  set nets {}
  foreach port {core_clk cfg_clk} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port has no net"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set terminal [[$iterm getMTerm] getName]
        set name [$inst getName]/$terminal
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
          error "clock tree pin $name not found by the timer"
        }
        lappend pins [list $name $pin $driver]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
            ([string match sg13g2_*lgcp_* $master] && $terminal eq "CLK")} {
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
  return $pins
}

# pins of the trees above a transition, the worst first, as name, transition and driver
proc pins_over {limit} {
  set over {}
  foreach entry [clock_pins] {
    lassign $entry name pin driver
    set transition [get_property $pin slew_max]
    if {$transition > $limit} {
      lappend over [list $name $transition $driver]
    }
  }
  lsort -real -decreasing -index 1 $over
}

proc worst_clock_pin {} {
  set worst {"" 0.0}
  foreach entry [clock_pins] {
    lassign $entry name pin
    set transition [get_property $pin slew_max]
    if {$transition > [lindex $worst 1]} {
      set worst [list $name $transition]
    }
  }
  return $worst
}

proc larger_cell {master} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set next [expr {2 * $size}]
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# cell, placement and pins of every signal net
proc connections {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

set report $results_dir/reports/5_3_eco_clock_transition.rpt
file mkdir [file dirname $report]
set lines [list "wce, 5_3_eco.odb after the clock transition trim" \
  "liberty: the flow platform's for the cells, the kit's for the SRAMs" \
  [format "parasitics: the router's extraction with the LEF's via resistance, capacitance %s (slow) and %s (fast) times nominal" \
    [dict get $extract_scales slow_1p08V_125C] [dict get $extract_scales fast_1p32V_m40C]] \
  [format "aim: every pin of the clock trees at most %.3f ns; a sized driver moves at most %s um" $aim $move_limit]]
lappend lines [timing_line "before, func"]
lassign [worst_clock_pin] worst_name worst_transition
lappend lines [format "before: worst clock tree pin %s %.4f ns" $worst_name $worst_transition]

set over [pins_over $aim]
set first_over {}
foreach entry $over {
  dict set first_over [lindex $entry 0] 1
}
lappend lines [format "pins over the aim: %d" [llength $over]]
foreach entry $over {
  lappend lines [format "  %s %.4f ns, driven by %s" {*}$entry]
}

# each driver once, legalized alone with every other cell held where it is
set before [connections]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
set sized {}
foreach name [lsort -unique [lmap entry $over {lindex $entry 2}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend lines "  $name: not an instance, left as it is"
    continue
  }
  set master [$inst getMaster]
  set larger [larger_cell [$master getName]]
  if {$larger eq "" || [$inst isDoNotTouch]} {
    lappend lines "  $name [$master getName]: no larger size, left as it is"
    continue
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  $inst setPlacementStatus PLACED
  detailed_placement
  lassign [$inst getLocation] new_x new_y
  set moved [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $microns}]
  set raised {}
  foreach entry [pins_over $aim] {
    if {![dict exists $first_over [lindex $entry 0]]} {
      lappend raised $entry
    }
  }
  if {$moved > $move_limit || [llength $raised]} {
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend lines [format "  %s %s: left as it is, %s would move %.1f um and raise %d other pins above the aim" $name \
      [$master getName] $larger $moved [llength $raised]]
  } else {
    lappend sized $name
    lappend lines [format "  %s %s to %s, moved %.1f um" $name [$master getName] $larger $moved]
  }
  $inst setPlacementStatus $status
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the nets whose pins, cells or places changed are routed again
set rerouted 0
dict for {net_name pins} [connections] {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} {
    continue
  }
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
lappend lines [format "drivers sized: %d; nets routed again: %d" [llength $sized] $rerouted]
if {$rerouted} {
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_3_eco_clock_transition_drc.rpt -verbose 1
  if {[info commands route_open_nets] ne ""} {
    route_open_nets $results_dir/reports/5_3_eco_clock_transition_wiring.rpt
  }
}
read_parasitics
lassign [worst_clock_pin] worst_name worst_transition
lappend lines [format "after: worst clock tree pin %s %.4f ns" $worst_name $worst_transition]
set left [pins_over $aim]
lappend lines [format "after: pins over the aim: %d" [llength $left]]
foreach entry $left {
  lappend lines [format "  %s %.4f ns, driven by %s" {*}$entry]
}
lappend lines [timing_line "after, func"]
set shift_sdc [setting SHIFT_SDC [file join [file dirname $::env(SDC)] wce_shift.sdc]]
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
lappend lines [timing_line "after, shift"]

check_placement -verbose
check_antennas -report_file $results_dir/reports/5_3_eco_clock_transition_antennas.rpt
write_db $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def
write_verilog $results_dir/5_3_eco.v

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
